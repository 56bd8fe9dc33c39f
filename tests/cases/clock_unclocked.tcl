# Takes the clock pins of three registers off the tree, so that they have no clock arrival.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    puts "clock pin of [$inst getName] disconnected"
    incr removed
    if {$removed == 3} {
      break
    }
  }
}
