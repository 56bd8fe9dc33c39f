set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/views.tcl
read_db $build_dir/pdn.odb
source $platform_dir/setRC.tcl

# CELL CHOICE
# SLVT stays barred until timing repair.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# CONSTRAINTS
utl::teeStringBegin
read_sdc $sdc_func
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $sdc_messages]} {
  error "a constraint in $sdc_func matches nothing"
}

# PADDING
source flow/padding.tcl

# PORT BUFFERS
# Synthesis buffers go, since timing-driven placement and repair size the nets again.
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
source flow/$level/global_place.tcl

# MACROS
# The placed database must have no illegal macro and no unconnected supply pin.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

report_worst_slack -max
report_tns
write_db $build_dir/global_place.odb
