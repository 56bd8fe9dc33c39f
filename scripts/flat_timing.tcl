set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "FLAT TIMING FAIL: corner $corner or mode $mode unknown"
  exit 1
}
foreach variable {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST} {
  if {![info exists ::env($variable)]} {
    puts "FLAT TIMING FAIL: $variable is not set"
    exit 1
  }
}
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)

# PARASITICS
# Each level's SPEF is required. Timing without parasitics is a trial of the script on placed netlists only, and it
# must be asked for by FLAT_PARASITICS=none.
set with_parasitics 1
if {[info exists ::env(FLAT_PARASITICS)] && $::env(FLAT_PARASITICS) == "none"} {
  set with_parasitics 0
}
set partition_copies {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5 u_partition_6 u_partition_7}
set partition_spefs [dict create]
set top_spef ""
if {$with_parasitics} {
  foreach variable {FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_WORK_DIR} {
    if {![info exists ::env($variable)]} {
      puts "FLAT TIMING FAIL: $variable is not set"
      exit 1
    }
  }
  set top_spef $::env(FLAT_TOP_SPEF)
  set work_dir $::env(FLAT_WORK_DIR)
  foreach copy $partition_copies {
    dict set partition_spefs $copy $::env(FLAT_PARTITION_SPEF)
  }
}
if {[info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE) != ""} {
  source $::env(FLAT_DAMAGE)
}
set inputs [concat [list $top_netlist $partition_netlist] [dict values $partition_spefs]]
if {$with_parasitics} {
  lappend inputs $top_spef
}
foreach input $inputs {
  if {![file exists $input]} {
    puts "FLAT TIMING FAIL: no file $input"
    exit 1
  }
}

# FLAT SPEF
# Each level's SPEF holds only its own half of a net that crosses a partition pin, and the timer keeps only the half
# that it reaches from the driver. The two SPEFs are therefore joined into one flat SPEF of the block, with each such
# net whole under its top name, and it is written again whenever its inputs change.
if {$with_parasitics} {
  if {[llength [lsort -unique [dict values $partition_spefs]]] != 1} {
    puts "FLAT TIMING FAIL: the partition copies name more than one SPEF"
    exit 1
  }
  set flat_spef $work_dir/flat_$corner.spef
  if {[info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE) != ""} {
    set flat_spef $work_dir/flat_${corner}_[file rootname [file tail $::env(FLAT_DAMAGE)]].spef
  }
  file mkdir $work_dir
  if {[catch {exec python3 scripts/flat_spef.py --top $top_spef --partition [lindex [dict values $partition_spefs] 0] \
      --out $flat_spef {*}[dict keys $partition_spefs] 2>@1} joining]} {
    puts $joining
    puts "FLAT TIMING FAIL: no flat SPEF from $top_spef and [lindex [dict values $partition_spefs] 0]"
    exit 1
  }
  puts $joining
}

# LIBERTY OF THE CORNER
# One corner a session: the SS copies of the build or the kit's FF files, and the typical-only SRAM views.
set ::env(LIB_DIR) build/partition/lib
if {[info exists ::env(FLAT_LIB_DIR)]} {
  set ::env(LIB_DIR) $::env(FLAT_LIB_DIR)
}
source flow/platform.tcl
source flow/partition/config.tcl
suppress_msg 1212
if {$corner == "SS"} {
  set libraries [concat $liberty_lvt $liberty_slvt]
} else {
  set libraries {}
  foreach vt {LVT SLVT} {
    lappend libraries $kit_lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    lappend libraries $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    lappend libraries $kit_lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    lappend libraries $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    lappend libraries $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  }
}
foreach liberty [concat $libraries $liberty_macros] {
  if {![file exists $liberty]} {
    puts "FLAT TIMING FAIL: no Liberty $liberty"
    exit 1
  }
  read_liberty $liberty
}

# NETLISTS
# The partition comes in as its netlist, never as its timing view, so that all eight copies are timed flat.
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design fgmx_top]} {
  puts "FLAT TIMING FAIL: fgmx_top does not link"
  exit 1
}
foreach copy $partition_copies {
  set cells [llength [get_cells -quiet $copy/*]]
  if {$cells == 0} {
    puts "FLAT TIMING FAIL: $copy holds no cells, so it is not the partition netlist"
    exit 1
  }
}
set start_time [clock seconds]
puts "flat timing, corner $corner, mode $mode"
puts "netlists $top_netlist and $partition_netlist, [llength [get_cells -hierarchical *]] instances"

# FLAT PARASITICS
if {$with_parasitics} {
  read_spef $flat_spef
  puts "parasitics: $flat_spef, joined from $top_spef at the top and [lsort -unique [dict values $partition_spefs]] in [dict size $partition_spefs] partition copies"
} else {
  puts "parasitics: none, so every wire counts as ideal and the result is no sign-off figure"
}

# ANNOTATION
# Every driver of a loaded net must carry parasitics that reach each of its loads. A driver alone on its net, such as
# an unused SRAM output or a dummy load of the clock tree, has nothing to annotate. A net that crosses a partition pin
# must be whole: a driver without parasitics whose loads lie on another level, or a load beyond a partition pin that
# its driver's parasitics do not reach, is a net that the flat SPEF left cut. A load missing on the driver's own
# level is a hole in that level's SPEF.
proc level_of {name} {
  if {[regexp {^(u_partition_[0-7])/} $name match copy]} {
    return $copy
  }
  return top
}

# A driver's loads are the leaf pins and block ports on every level of its net. The name is looked up exactly,
# since get_pins and get_nets read brackets as a pattern and may return several nets. A driver that is not found
# stands as its own load, so that the check fails on it.
proc loads_of {name} {
  set pin [sta::find_pin $name]
  if {$pin == "NULL" || $pin == ""} {
    return [list $name]
  }
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend loads [get_full_name $other]
    }
  }
  $iterator finish
  return $loads
}

if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found [0-9]+ unannotated drivers} $annotation] || ![regexp {Found [0-9]+ partially unannotated drivers} $annotation]} {
    puts "FLAT TIMING FAIL: the annotation report has no count of unannotated drivers"
    exit 1
  }
  set unannotated {}
  set unloaded 0
  set cut_drivers {}
  set cut_loads {}
  set holes {}
  set section ""
  set driver ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated} $line match partial]} {
      set section [expr {$partial == "" ? "full" : "partial"}]
      continue
    }
    if {![regexp {^( +)(\S+)$} $line match indent name]} {
      continue
    }
    if {$section == "full" && [string length $indent] == 1} {
      set loads [loads_of $name]
      set crossing 0
      foreach load $loads {
        if {[level_of $load] != [level_of $name]} {
          set crossing 1
        }
      }
      if {[llength $loads] == 0} {
        incr unloaded
      } elseif {$crossing} {
        lappend cut_drivers $name
      } else {
        lappend unannotated $name
      }
    } elseif {$section == "partial" && [string length $indent] == 1} {
      set driver $name
    } elseif {$section == "partial"} {
      if {[level_of $name] == [level_of $driver]} {
        lappend holes "$driver to $name"
      } else {
        lappend cut_loads "$driver to $name"
      }
    }
  }
  puts "drivers without parasitics: [llength $unannotated] on loaded nets, $unloaded alone on their nets"
  puts "loads missing on the driver's own level: [llength $holes]"
  puts "nets cut at a partition pin: [llength $cut_drivers] drivers without parasitics, [llength $cut_loads] loads beyond the pin"
  foreach entry [lrange [concat $unannotated $holes $cut_drivers $cut_loads] 0 19] {
    puts "  $entry"
  }
  if {[llength $unannotated] > 0 || [llength $holes] > 0} {
    set places {}
    foreach name [concat $unannotated $holes] {
      set place [level_of $name]
      if {$place ni $places} {
        lappend places $place
      }
    }
    puts "FLAT TIMING FAIL: [llength $unannotated] drivers without parasitics and [llength $holes] loads missing, in [join [lsort $places] { }]"
    exit 1
  }
  if {[llength $cut_drivers] > 0 || [llength $cut_loads] > 0} {
    puts "FLAT TIMING FAIL: [llength $cut_drivers] drivers and [llength $cut_loads] loads on nets cut at a partition pin"
    exit 1
  }
}

# CONSTRAINTS
# The block's constraints of the mode. The SRAMs, seen here for the first time at this level, carry the 10% derate
# of their typical-only view, as in the partition's own constraints.
set ::clock_tree_built 1
read_sdc constraints/fgmx_top_$mode.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]

# The timer passes no rising edge through an ICG whose SE is held at 1, which would leave every gated register
# untimed in shift mode. The case analysis on scan_en comes off, so that both the chain and the functional paths are
# timed at the shift clock, which is the more pessimistic of the two.
if {$mode == "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# WORST SLACK
puts "inputs and constraints read in [expr {[clock seconds] - $start_time}] s"
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "worst setup slack %.1f ps, total negative %.1f ps" $setup_slack [sta::total_negative_slack -max]]
puts [format "worst hold slack %.1f ps, total negative %.1f ps" $hold_slack [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ACROSS PARTITION BOUNDARIES
# The worst path to every endpoint is taken, and those whose start and end lie on different levels (the top or a
# partition copy) have crossed a partition port. Listing paths through all 3,400 ports of the copies took the timer
# longer than the rest of the session.
foreach side {max min} {
  set crossing {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set startpoint [get_property $path_end startpoint]
    set endpoint [get_property $path_end endpoint]
    if {[level_of [get_full_name $startpoint]] != [level_of [get_full_name $endpoint]]} {
      lappend crossing $path_end
    }
  }
  puts "worst [expr {$side == "max" ? "setup" : "hold"}] paths across partition boundaries, [llength $crossing] endpoints"
  foreach path_end [lrange $crossing 0 9] {
    puts [format "  %.1f ps  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  if {[llength $crossing] > 0} {
    set worst [lindex $crossing 0]
    report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay $side -fields {slew cap} -digits 1
  }
}

# VERDICT
puts "timed in [expr {[clock seconds] - $start_time}] s"
if {$setup_slack < 0 || $hold_slack < 0} {
  puts [format "FLAT TIMING FAIL: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  exit 1
}
if {!$with_parasitics} {
  puts "FLAT TIMING PASS (without parasitics, a trial only)"
  exit 0
}
puts "FLAT TIMING PASS"
