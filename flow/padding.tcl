# YIELD RULE PADDING
# One site on each side of every register, clock gate and cell with five or more signal pins, found from the masters' pins. The padding site holds only filler.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] != "CORE"} {
      continue
    }
    set signal_pins 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type == "POWER" || $type == "GROUND"} {
        continue
      }
      incr signal_pins
      if {$type == "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked || $signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padded masters [llength $padded_masters]"
