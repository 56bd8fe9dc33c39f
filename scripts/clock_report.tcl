set level partition
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
set odb_file build/$level/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  puts "CLOCK REPORT FAIL: corner $corner or mode $mode unknown"
  exit 1
}
if {![file exists $odb_file]} {
  puts "CLOCK REPORT FAIL: no database $odb_file"
  exit 1
}
set ::env(LIB_DIR) build/partition/lib
if {[info exists ::env(CHECK_LIB_DIR)]} {
  set ::env(LIB_DIR) $::env(CHECK_LIB_DIR)
}
source flow/platform.tcl
source flow/$level/config.tcl
source $platform_dir/liberty_suppressions.tcl

# LIBERTY OF THE CORNER
# One corner a session, with the views that the flow's corner setup reads: the SS copies of the build, the kit's TT
# and FF files, and the typical-only SRAM views at every corner. A partition at the top is its abstract's view of
# the corner.
if {$corner == "SS"} {
  set libraries [concat $liberty_lvt $liberty_slvt]
} else {
  set libraries {}
  foreach vt {LVT SLVT} {
    lappend libraries $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libraries $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libraries $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
if {$level == "top"} {
  if {[info exists ::env(CHECK_ABSTRACT_DIR)]} {
    set abstract_dir $::env(CHECK_ABSTRACT_DIR)
  }
  set liberty_macros [list $abstract_dir/${partition_master}_$corner.lib]
}
foreach liberty [concat $libraries $liberty_macros] {
  if {![file exists $liberty]} {
    puts "CLOCK REPORT FAIL: no Liberty $liberty"
    exit 1
  }
  read_liberty $liberty
}

read_db $odb_file
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) != ""} {
  source $::env(CHECK_DAMAGE)
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
if {$mode == "func"} {
  read_sdc $sdc_func
} else {
  read_sdc $sdc_shift

  # The timer passes no rising edge through an ICG whose SE is held at 1, which leaves every gated register without
  # a clock in shift mode. The case analysis on scan_en comes off, since it changes no delay of the tree.
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "CLOCK REPORT FAIL: no SPEF $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock report of $odb_file, level $level, corner $corner, mode $mode, parasitics $parasitics"

# CLOCK TREE
# The tree is followed from each clock port through buffers and inverters. A net that drives more clock pins than a
# leaf buffer of the tree builder would means the clock has no tree there, and the report would describe nothing real.
set block [ord::get_db_block]
set clocks {core_clk}
if {$level == "top"} {
  lappend clocks reg_clk
}
set widest_leaf 64
foreach clock $clocks {
  set pending [list [[$block findBTerm $clock] getNet]]
  set tree_cells 0
  set widest 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$iterm getSigType] == "CLOCK" || [[$inst getMaster] isBlock]} {
        incr sinks
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $sinks)}]
  }
  puts "$clock tree: $tree_cells buffers and inverters, at most $widest clock pins on one net"
  if {$tree_cells == 0 || $widest > $widest_leaf} {
    puts "CLOCK REPORT FAIL: $clock has no clock tree ($tree_cells buffers, $widest clock pins on one net)"
    exit 1
  }
}

# PORT REGISTERS
# Registers that capture from a data port or launch to one. Clocks, resets and scan_en carry no data, and the scan
# ports carry data only in shift mode.
set quiet_ports {core_clk reg_clk core_rst_n reg_rst_n scan_en}
if {$mode == "func"} {
  lappend quiet_ports scan_in* scan_out*
}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set quiet 0
  foreach pattern $quiet_ports {
    if {[string match $pattern $name]} {
      set quiet 1
    }
  }
  if {$quiet} {
    continue
  }
  if {[get_property $port direction] == "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach pin [sta::get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs timing] {
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
# The timer's fan-in search crashed here, so launching registers come from the timed paths to each output, up to 50 an output.
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
  set pin [get_property $path_end startpoint]
  if {![sta::Pin_is_top_level_port $pin]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# INSERTION BY GROUP
# The late arrival of the rising edge at each clock pin at this corner gives the insertion range, its mean and its
# spread; the worst pair is the earliest and the latest pin of the group. The early arrivals, under the derate, are
# given beside them, and the pin farthest from the mean is named too.
proc report_group {clock group pins} {
  global corner mode failures
  set arrivals {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      puts "CLOCK REPORT FAIL: [get_full_name $pin] has no $clock arrival"
      incr failures
      continue
    }
    lappend arrivals [list [get_full_name $pin] $late $early]
  }
  if {[llength $arrivals] == 0} {
    puts [format "clock %s %s %s %s: no pins" $clock $corner $mode $group]
    return
  }
  set by_late [lsort -real -index 1 $arrivals]
  set by_early [lsort -real -index 2 $arrivals]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 1]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set farthest ""
  set farthest_offset 0.0
  foreach arrival $arrivals {
    set offset [expr {[lindex $arrival 1] - $mean}]
    if {$farthest == "" || abs($offset) > abs($farthest_offset)} {
      set farthest [lindex $arrival 0]
      set farthest_offset $offset
    }
  }
  puts [format "clock %s %s %s %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps, early arrivals %.1f to %.1f ps" \
    $clock $corner $mode $group [llength $arrivals] [lindex $first 1] [lindex $last 1] $mean \
    [expr {[lindex $last 1] - [lindex $first 1]}] [lindex $by_early 0 2] [lindex $by_early end 2]]
  puts [format "  worst pair: %s at %.1f ps and %s at %.1f ps" [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]]
  puts [format "  farthest from the mean: %s, %+.1f ps" $farthest $farthest_offset]
}

set failures 0
set clocked [dict create]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach clock $clocks {
  set register_pins {}
  set port_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    set register [get_full_name [get_cells -of_objects $pin]]
    dict set clocked $register 1
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    lappend register_pins $pin
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  if {[llength $register_pins] == 0} {
    puts "CLOCK REPORT FAIL: no register on $clock"
    exit 1
  }
  report_group $clock "port registers" $port_pins
  report_group $clock "all registers" $register_pins

  # Macro clock pins: the SRAMs in a partition, the partitions' own clock pins at the top.
  if {$clock == "core_clk"} {
    set macro_pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
      }
    }
    report_group $clock "macro clock pins" $macro_pins
  }
}

# UNCLOCKED REGISTERS
set unclocked 0
foreach register [all_registers] {
  if {![dict exists $clocked [get_full_name $register]]} {
    incr unclocked
    if {$unclocked <= 20} {
      puts "CLOCK REPORT FAIL: [get_full_name $register] is reached by none of $clocks"
    }
  }
}
incr failures $unclocked

# SKEW ON TIMED PATHS
# The timer's own figure: the worst difference between launch and capture clock arrival over pairs of registers
# that share a path, with the pair named.
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# VERDICT
if {$failures > 0} {
  puts "CLOCK REPORT FAIL: $failures registers or clock pins without an arrival"
  exit 1
}
puts "CLOCK REPORT PASS"
