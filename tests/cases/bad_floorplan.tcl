# Turns the receive calendar to face the east edge, which the floorplan check must report.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64" && [string match "*u_rx*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}
