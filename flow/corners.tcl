source flow/platform.tcl
source flow/$level/config.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# CORNERS
# Setup closes at SS and hold at SS and FF, so the stages from scan on carry both. TT gives the clock tree's insertion and slew targets. Each corner reads the macro views that the level's configuration gives it.
define_corners slow typical fast
foreach liberty [concat $liberty_lvt $liberty_slvt [dict get $corner_liberty_macros SS]] {
  read_liberty -corner slow $liberty
}
foreach {corner tag} {typical TT fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach liberty [dict get $corner_liberty_macros $tag] {
    read_liberty -corner $corner $liberty
  }
}

# PHYSICAL-ONLY CELLS
# Taps, fill and other cells without Liberty have no function, so netlists for simulation leave them out.
proc physical_only_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] == {}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# NETS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SLACK BY CORNER
proc report_corner_slack {label {sides {slow max slow min fast min}}} {
  puts $label
  foreach {corner side} $sides {
    puts [format "slack %s %s: worst %.1f ps, total negative %.1f ps" $corner $side \
      [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
  }
}

# CLOCK PINS
proc report_clock_pins {group pins} {
  set arrivals {}
  set worst_slew 0
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
  }
  set total 0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts [format "clock %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, worst slew %.1f ps" $group \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {$total / [llength $arrivals]}] $worst_slew]
}

# ROUTING VIOLATIONS
proc route_violations {report_name} {
  set count 0
  if {[file exists $report_name]} {
    set report [open $report_name]
    while {[gets $report line] >= 0} {
      if {[string match violation* $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}
