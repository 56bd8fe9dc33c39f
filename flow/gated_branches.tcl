# GATED BRANCHES
# Leaf wires behind clock gates route on the signal layers, whose resistance the clock tree stage does not see. In P8
# the four gates of the receive decoder's holding entries, 82 registers each over about 30 um, clocked them 80 ps
# after the mean register arrival at SS, on this stage's estimate and once routed, against the port budget's 45 ps.
# A gate whose registers arrive more than gate_late_limit after the mean takes its clock from an earlier net of the
# tree, among the nets reached from core_clk through buffers alone, so that they arrive gate_target_late after it.
# It moves only as far as the setup slack of its enable allows, less gate_enable_margin: P8 lost 18 ps of setup from
# this stage to its extraction, and the repair keeps 20 ps. The scan enable is left to
# the stage's repair: on P8's global route a move of 100 ps left a holding-entry gate's scan enable at -41.6 ps behind
# a BUFx2 driving 21 loads with 200 ps of slew, a stage that the repair sizes. The choice weighs each um from the
# branch's driver as a quarter ps, and is measured and made again, up to three times in all, while the registers lie
# more than gate_tolerance from that target.
# This runs in the first session of the global route stage (GR_STEP=gates), which routes the tree's database and saves
# it with the gates moved; the second session routes that database again and repairs it. In one session the repair's
# incremental route after these moves stopped on EST-0104 (inconsistent parasitics state), twice in P9.
set gate_late_limit 25.0
set gate_target_late 10.0
set gate_enable_margin 60.0
set gate_tolerance 8.0
set gate_distance_weight 0.25

proc pin_arrival {inst pin_name} {
  return [get_property [sta::find_pin [$inst getName]/$pin_name] arrival_max_rise]
}

proc gated_registers {net} {
  set registers {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach branch $frontier {
      foreach iterm [$branch getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[[$iterm getMTerm] getName] == "CLK"} {
          lappend registers $inst
        }
      }
    }
    set frontier $next
  }
  return $registers
}

proc mean_register_arrival {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [pin_arrival $register CLK]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc tree_branches {block} {
  set branches {}
  set frontier [list [[$block findBTerm core_clk] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [string match sram_clock_buffer* [$inst getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] == "NULL"} {
          continue
        }
        lappend branches [list [$output getNet] [pin_arrival $inst Y] [$inst getLocation]]
        lappend next [$output getNet]
      }
    }
    set frontier $next
  }
  return $branches
}

set block [ord::get_db_block]
set all_registers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend all_registers $inst
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] > 0} {
      lappend gates [list $inst $registers]
    }
  }
}
set gates_moved {}
for {set round 0} {$round < 3} {incr round} {
  set register_mean [mean_register_arrival $all_registers]
  set branches [tree_branches $block]
  set moves {}
  foreach gate $gates {
    lassign $gate inst registers
    set late [expr {[mean_register_arrival $registers] - $register_mean}]
    set moved [expr {[lsearch -exact $gates_moved [$inst getName]] >= 0}]
    if {!$moved && $late <= $gate_late_limit} {
      continue
    }
    set enable_slack [expr {[get_property [sta::find_pin [$inst getName]/ENA] slack_max] - $gate_enable_margin}]
    set excess [expr {$late - $gate_target_late}]
    set shift [expr {$excess > 0 ? max(0.0, min($excess, $enable_slack)) : $excess}]
    if {abs($shift) < $gate_tolerance} {
      if {!$moved} {
        puts [format "gated branches round %d: %s registers %.1f ps late, enable slack %.1f ps leaves no room" $round \
          [$inst getName] $late $enable_slack]
      }
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set gate_arrival [pin_arrival $inst CLK]
    set branch_delay [expr {$gate_arrival - [pin_arrival [[net_driver [$clock_pin getNet]] getInst] Y]}]
    set target [expr {$gate_arrival - $shift}]
    lassign [$inst getLocation] gate_x gate_y
    set best_net NULL
    set best_error 0.0
    foreach branch $branches {
      lassign $branch net arrival location
      set distance [ord::dbu_to_microns [expr {abs([lindex $location 0] - $gate_x) + abs([lindex $location 1] - $gate_y)}]]
      set error [expr {abs($arrival + $branch_delay - $target) + $gate_distance_weight * $distance}]
      if {$best_net == "NULL" || $error < $best_error} {
        set best_net $net
        set best_error $error
      }
    }
    puts [format "gated branches round %d: %s, %d registers %.1f ps late, enable slack %.1f ps, clock %.1f ps, target %.1f ps on %s" \
      $round [$inst getName] [llength $registers] $late $enable_slack $gate_arrival $target [$best_net getName]]
    if {$best_net != [$clock_pin getNet]} {
      lappend moves [list $clock_pin $best_net]
      if {!$moved} {
        lappend gates_moved [$inst getName]
      }
    }
  }
  if {[llength $moves] == 0} {
    break
  }
  foreach move $moves {
    lassign $move clock_pin net
    $clock_pin disconnect
    $clock_pin connect $net
  }
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/route_congestion_gates_$round.rpt
  estimate_parasitics -global_routing
}
foreach name $gates_moved {
  set inst [$block findInst $name]
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  puts [format "gated branch %s: clock %.1f ps on %s, registers %.1f ps from the mean" $name [pin_arrival $inst CLK] \
    [[[$inst findITerm CLK] getNet] getName] [expr {[mean_register_arrival $registers] - [mean_register_arrival $all_registers]}]]
}
puts "clock gates on earlier branches: [llength $gates_moved]"

# UNLOADED TREE BUFFERS
# A gate that leaves a net of the tree's delay buffers can leave that buffer without a load, and the detailed router
# stops on its output pin (P9's third attempt: DRT-0222, pin delaybuf_2_core_clk/Y is not visited by any guide).
# Such buffers and their nets go, until none is left.
set removed_buffers 0
for {set changed 1} {$changed} {} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL" || [$output getSigType] != "CLOCK" || [llength [$output getITerms]] > 1
        || [llength [$output getBTerms]] > 0} {
      continue
    }
    puts "unloaded tree buffer removed: [$inst getName] on [$output getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_buffers
    set changed 1
  }
}
if {$removed_buffers > 0} {
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/route_congestion_gates_final.rpt
  estimate_parasitics -global_routing
}
puts "unloaded tree buffers removed: $removed_buffers"
