# Removes every scan register, which leaves the core far emptier than the utilization target.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed scan registers"
