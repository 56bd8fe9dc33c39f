set level partition
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set odb_file build/$level/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
if {![file exists $odb_file]} {
  puts "SLVT SHARE FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) != ""} {
  source $::env(CHECK_DAMAGE)
}

# COUNT
# Cells are the standard cells with a function: fill, decap and taps are left out, so the share is not diluted by
# them. Each level is held to the limit on its own, which holds the block to it as well.
set limit_pct 25.0
set cells 0
set slvt_cells 0
set other_vt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp -nocase {^(TAPCELL|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  } elseif {![string match *_ASAP7_75t_L $name] && $name ni $other_vt} {
    lappend other_vt $name
  }
}
if {$cells == 0} {
  puts "SLVT SHARE FAIL: no cells in $odb_file"
  exit 1
}
set share [expr {100.0 * $slvt_cells / $cells}]
puts "SLVT share of $odb_file, level $level"
puts [format "cells %d, SLVT %d, share %.2f%%" $cells $slvt_cells $share]

# VERDICT
# Only LVT and SLVT are in the flow's libraries, so any other cell means the count is not what it claims.
if {[llength $other_vt] > 0} {
  puts "SLVT SHARE FAIL: cells of neither LVT nor SLVT: [join [lrange $other_vt 0 9] { }]"
  exit 1
}
if {$share > $limit_pct} {
  puts [format "SLVT SHARE FAIL: %.2f%% is over the limit of %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "SLVT SHARE PASS: %.2f%% within the limit of %.1f%%" $share $limit_pct]
