set partition_db $::env(PARTITION_DB)
set abstract_dir $::env(ABSTRACT_DIR)
set view $::env(VIEW)
source flow/platform.tcl
source flow/partition/config.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# LIBERTY OF THE CORNER
# Each session loads one corner only: with several loaded, every view gets the slow corner's clock-to-output.
proc corner_libraries {libraries corner} {
  global lib_dir kit_lib_dir
  set found {}
  foreach liberty $libraries {
    set name [string map [list _SS_ _${corner}_] [file tail $liberty]]
    if {[file exists $lib_dir/$name]} {
      lappend found $lib_dir/$name
    } elseif {[file exists $kit_lib_dir/$name]} {
      lappend found $kit_lib_dir/$name
    } else {
      lappend found $kit_lib_dir/$name.gz
    }
  }
  return $found
}

# BUSES OF THE TIMING VIEW
# write_timing_model writes every bus bit as a pin of its own with escaped brackets, which matches neither the LEF's
# bits nor the netlist's bus connections. The bits of each bus go back into a bus group of their own type.
proc group_buses {liberty_name} {
  set liberty_file [open $liberty_name r]
  set lines [split [read $liberty_file] "\n"]
  close $liberty_file
  set before {}
  set after {}
  set pin_order {}
  set pin_lines [dict create]
  set current ""
  foreach line $lines {
    regsub -all {\\([][])} $line {\1} line
    if {[regexp {^    pin\("([^"]+)"\) \{} $line match name]} {
      set current $name
      lappend pin_order $name
      dict set pin_lines $name [list $line]
    } elseif {$current != ""} {
      dict lappend pin_lines $current $line
      if {$line == "    \}"} {
        set current ""
      }
    } elseif {[llength $pin_order] == 0} {
      lappend before $line
    } else {
      lappend after $line
    }
  }

  set bus_bits [dict create]
  foreach name $pin_order {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name match bus bit]} {
      dict lappend bus_bits $bus $bit
    }
  }

  set types {}
  dict for {bus bits} $bus_bits {
    set msb [tcl::mathfunc::max {*}$bits]
    set lsb [tcl::mathfunc::min {*}$bits]
    lappend types "  type (${bus}_type) \{" "    base_type : array;" "    data_type : bit;" \
      "    bit_width : [expr {$msb - $lsb + 1}];" "    bit_from : $msb;" "    bit_to : $lsb;" "    downto : true;" "  \}"
  }
  set cell_line [lsearch -regexp $before {^  cell \(}]
  set output [concat [lrange $before 0 [expr {$cell_line - 1}]] $types [lrange $before $cell_line end]]

  set written [dict create]
  foreach name $pin_order {
    if {![regexp {^(.+)\[([0-9]+)\]$} $name match bus bit]} {
      lappend output {*}[dict get $pin_lines $name]
      continue
    }
    if {[dict exists $written $bus]} {
      continue
    }
    dict set written $bus 1
    regexp {direction : (\w+);} [join [dict get $pin_lines $name] " "] match direction
    lappend output "    bus(\"$bus\") \{" "      bus_type : ${bus}_type;" "      direction : $direction;"
    foreach bit [lsort -integer -decreasing [dict get $bus_bits $bus]] {
      lappend output {*}[dict get $pin_lines "$bus\[$bit\]"]
    }
    lappend output "    \}"
  }

  # write_timing_model also closes the cell with a bus group of each bus that holds only a capacitance of 0, which
  # would clear every bit's own capacitance. Those groups are left out.
  set skip 0
  foreach line $after {
    if {[regexp {^    bus\("([^"]+)"\) \{} $line match bus] && [dict exists $bus_bits $bus]} {
      set skip 1
    } elseif {$skip} {
      if {$line == "    \}"} {
        set skip 0
      }
    } else {
      lappend output $line
    }
  }

  set liberty_file [open $liberty_name w]
  puts -nonewline $liberty_file [join $output "\n"]
  close $liberty_file
}

# INPUT CHECK TABLES
# Each input's setup and hold go in as tables over its own transition, from the checks measured in a session of
# their own. Inputs without a measured check keep none.
proc input_check_tables {liberty_name slews checks} {
  set liberty_file [open $liberty_name r]
  set lines [split [read $liberty_file] "\n"]
  close $liberty_file
  set index [join [lmap slew $slews {format %.5f $slew}] ", "]
  set output {}
  set pin ""
  set group {}
  foreach line $lines {
    if {[regexp {^  cell \(} $line]} {
      lappend output "  lu_table_template(input_check_template) \{" "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"$index\");" "  \}"
    }
    if {[regexp {^    pin\("([^"]+)"\) \{} $line match name]} {
      set pin $name
    } elseif {$pin != "" && $line == "      timing() \{"} {
      set group [list $line]
      continue
    } elseif {[llength $group] > 0} {
      lappend group $line
      if {$line == "      \}"} {
        if {![regexp {timing_type : (setup|hold)_rising;} [join $group " "]]} {
          lappend output {*}$group
        }
        set group {}
      }
      continue
    } elseif {$pin != "" && $line == "    \}"} {
      foreach check {hold setup} {
        if {![dict exists $checks $pin $check]} {
          continue
        }
        lappend output "      timing() \{" "        related_pin : \"core_clk\";" "        timing_type : ${check}_rising;"
        dict for {rf values} [dict get $checks $pin $check] {
          lappend output "        ${rf}_constraint(input_check_template) \{" "          index_1(\"$index\");" \
            "          values(\"[join $values ", "]\");" "        \}"
        }
        lappend output "      \}"
      }
      set pin ""
    }
    lappend output $line
  }

  set liberty_file [open $liberty_name w]
  puts -nonewline $liberty_file [join $output "\n"]
  close $liberty_file
}

read_db $partition_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$view == "lef"} {
  # PARTITION ROUTING LAYERS
  # The partition routes M1 to M6, so the abstract blocks those layers over the whole outline.
  # On M6 it leaves every reserved track open, with the wire's spacing on both sides, for the chip's own routing.
  # The partition's own obstructions on those tracks go first, so that the abstract does not block them.
  set die [$block getDieArea]
  set reserved_layer [$tech findLayer $reserved_track_layer]
  set half_width [expr {[$reserved_layer getWidth] / 2}]
  set clearance [expr {$half_width + [$reserved_layer getSpacing]}]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] == $reserved_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set reserved_positions {}
  set track_index 0
  foreach position [[$block findTrackGrid $reserved_layer] getGridY] {
    if {$track_index % $reserved_track_every == 0} {
      lappend reserved_positions $position
    }
    incr track_index
  }

  foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set band_start [$die yMin]
  foreach position $reserved_positions {
    set band_end [expr {$position - $clearance}]
    if {$band_end > $band_start} {
      odb::dbObstruction_create $block $reserved_layer [$die xMin] $band_start [$die xMax] $band_end
    }
    set band_start [expr {$position + $clearance}]
  }
  if {[$die yMax] > $band_start} {
    odb::dbObstruction_create $block $reserved_layer [$die xMin] $band_start [$die xMax] [$die yMax]
  }
  puts "abstract leaves [llength $reserved_positions] M6 tracks open"

  set lef_name $abstract_dir/$design.lef
  write_abstract_lef -bloat_factor 0 $lef_name

  # The partition's ports keep the escaped bus brackets of its netlist, and the LEF gives them plain ones.
  set lef_file [open $lef_name r]
  set lef_text [read $lef_file]
  close $lef_file
  regsub -all {\\([][])} $lef_text {\1} lef_text
  set lef_file [open $lef_name w]
  puts -nonewline $lef_file $lef_text
  close $lef_file
} else {
  # TIMING VIEW
  set corner $view
  foreach liberty [concat [corner_libraries [concat $liberty_lvt $liberty_slvt] $corner] $liberty_macros] {
    read_liberty $liberty
  }

  # PARASITICS
  # A routed database takes the finishing stage's extracted parasitics, which sit beside it, and its built tree's latency; a globally routed one takes its tree on the global route's estimates (below), a placed one ideal clocks, and a floorplan gives arcs without wire load.
  set routed 0
  set placed 0
  foreach net [$block getNets] {
    if {[$net getWire] != "NULL"} {
      set routed 1
      break
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set placed 1
      break
    }
  }
  if {$routed} {
    set ::clock_tree_built 1
    read_spef [file rootname $partition_db].spef
  } elseif {$placed} {
    source $platform_dir/setRC.tcl
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]] > 0} {
        set guided 1
        break
      }
    }
    # A globally routed database has its tree, so its views take the tree's latency on the global route's
    # estimates, which lets the top start before the partition's detailed route ends.
    if {$guided} {
      set ::clock_tree_built 1
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }

  # CLOCK PIN SLEW
  # The top's tree reaches the partition's clock pin with this rise slew (ps), the mean over the eight partition clock
  # pins of the routed top T12 with its sign-off parasitics at each corner, which spread by 1.3 ps at most. Latencies,
  # clock-to-output arcs and input checks all take it, since at an ideal clock pin the mean latency reads 9 ps short
  # at SS. Every register takes the rising edge, so the rise slew serves for both edges.
  set clock_pin_slew [dict create SS 49.24 TT 33.76 FF 25.88]
  set_input_transition [dict get $clock_pin_slew $corner] [get_ports core_clk]

  set checks_name $abstract_dir/${design}_checks_$corner.tcl
  if {[info exists ::env(ABSTRACT_STEP)] && $::env(ABSTRACT_STEP) == "checks"} {
    # INPUT CHECKS
    # write_timing_model gives each input's setup and hold as a scalar at an ideal input slew and without the SDC's
    # derates, and the top derates delays but never a constraint. This session measures each check with the derates
    # at every transition of the table instead, setup as the period less the setup slack and hold as the negated slack.
    # OpenSTA can neither replace nor remove the port budgets' input delays, which have reference pins, so the
    # session reads the constraints without port delays, and without the uncertainty, which the top adds itself.
    set source [open $sdc_func r]
    set checks_sdc_name $abstract_dir/${design}_checks_$corner.sdc
    set checks_sdc [open $checks_sdc_name w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty)\M} $line]} {
        continue
      }
      puts $checks_sdc $line
    }
    close $source
    close $checks_sdc
    read_sdc $checks_sdc_name

    set data_inputs {}
    foreach port [get_ports -filter "direction == input" *] {
      if {[get_full_name $port] != "core_clk"} {
        lappend data_inputs $port
      }
    }
    set_input_delay 0 -clock core_clk $data_inputs
    set period [get_property [get_clocks core_clk] period]

    # The routed top T12 presents under 18 ps at half of these pins and 268 ps at most (SS), and the kit's cells
    # allow 320 ps.
    set check_slews {5 20 40 80 160 320}
    set checks [dict create]
    foreach slew $check_slews {
      set_input_transition $slew $data_inputs
      foreach port $data_inputs {
        regsub -all {\\([][])} [get_full_name $port] {\1} name
        foreach {check side} {setup max hold min} {
          foreach rf {rise fall} {
            set slack [get_property $port slack_${side}_$rf]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
              set value [expr {$side == "max" ? $period - $slack : -$slack}]
              dict lappend checks [list $name $check $rf] [format %.5f $value]
            }
          }
        }
      }
    }

    set checks_file [open $checks_name w]
    puts $checks_file [list set check_slews $check_slews]
    puts $checks_file [list set input_checks {}]
    dict for {key values} $checks {
      if {[llength $values] != [llength $check_slews]} {
        error "[join $key] has a check at some input slews only"
      }
      puts $checks_file [list dict set input_checks {*}$key $values]
    }
    close $checks_file
    set checked [lsort -unique [lmap key [dict keys $checks] {lindex $key 0}]]
    puts "input checks of [llength $checked] of [llength $data_inputs] data inputs at $corner"
  } else {
    # The views read the partition's functional constraints without set_driving_cell, which write_timing_model would
    # otherwise count into every arc. The port budgets count from the mean clock arrival, so the SDC comes after the parasitics.
    set source [open $sdc_func r]
    set view_sdc_name $abstract_dir/${design}_views_$corner.sdc
    set view_sdc [open $view_sdc_name w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        continue
      }
      puts $view_sdc $line
    }
    close $source
    close $view_sdc
    read_sdc $view_sdc_name

    set liberty_name $abstract_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $liberty_name

    group_buses $liberty_name

    source $checks_name
    input_check_tables $liberty_name $check_slews $input_checks

    # MEAN REGISTER LATENCY
    # The partition's port budgets count from the mean clock arrival at its registers, so the top clocks its own
    # registers that late after the partition's clock pin. The view carries the figure as a comment for the top's tree.
    set mean_latency [mean_clock_arrival core_clk]
    set liberty_file [open $liberty_name a]
    puts $liberty_file [format "/* mean register clock latency core_clk: %.2f ps */" $mean_latency]
    close $liberty_file
    puts [format "mean register clock latency at %s: %.2f ps" $corner $mean_latency]
  }
}
