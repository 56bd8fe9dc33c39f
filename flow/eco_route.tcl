# CELLS AND NETS
# Each cell's master and place, and each net's pins, so that the cells and nets that an ECO changes are known.
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# DETAILED ROUTE WITH PIN ACCESS RETRY
# On a routed block the router can stop with DRT-1231 on a pin without access point of a net that was not changed.
# Such a net loses its wires too and the router runs again. The error names the pin only in the log, so the router's
# messages are kept.
proc detailed_route_with_access_retry {block build_dir} {
  for {set attempt 0} {1} {incr attempt} {
    file delete -force $build_dir/eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 30 -verbose 1} message]
    set router_log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    puts "detailed route stopped: $message"
    if {$attempt == 2 || $message != "DRT-1231"} {
      error $message
    }
    set access_lines [lsearch -all -inline [split $router_log \n] *DRT-1231*]
    set stuck_nets {}
    foreach word [regexp -all -inline {[^\s'",;()]+} [join $access_lines " "]] {
      set net [$block findNet $word]
      if {$net == "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst != "NULL" && [set iterm [$inst findITerm $pin_name]] != "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend stuck_nets [$net getName]
      }
    }
    if {$stuck_nets == {}} {
      error $message
    }
    puts "wires removed from nets without pin access: $stuck_nets"
  }
}

# NETS IN THE ROUTER'S MARKERS
# The signal nets with wires that a marker of the router's report names among its sources. A report that is missing
# or that names no net fails, unless it holds no marker at all.
proc eco_marker_nets {block report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set report_file [open $report]
  set markers 0
  set names [dict create]
  while {[gets $report_file line] >= 0} {
    if {[string match violation* $line]} {
      incr markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set names $name 1
      }
    }
  }
  close $report_file
  if {$markers > 0 && [dict size $names] == 0} {
    error "router report $report has $markers markers and names no net"
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# LEGALIZE AND ROUTE THE CHANGES
# Shared by the ECO stages of both levels, after their repair: legalizes the new and resized cells, removes the wires
# of the changed nets, routes them incrementally, and fills.
# UNCONNECTED CELLS
# In T12's third round insert_buffer, run after a repair_timing that had stopped, left one BUFx2 ahead of a partition
# input with none of its pins connected, which sign-off's structure check fails. A cell with signal pins of which none
# is connected is removed before legalization.
proc remove_unconnected_cells {block} {
  set removed {}
  foreach inst [$block getInsts] {
    set signal_pins 0
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      if {[$iterm getNet] != "NULL"} {
        incr connected
      }
    }
    if {$signal_pins > 0 && $connected == 0} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  puts "cells removed with no signal pin connected: [llength $removed] [lrange $removed 0 9]"
}

proc route_eco_changes {block build_dir places_before pins_before} {
  remove_unconnected_cells $block

  # LEGALIZATION
  # Only new and resized cells may move: every other placed cell is locked while the placer runs, and placed again after.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [$inst getPlacementStatus] != "PLACED"} {
      continue
    }
    if {[lindex [dict get $places_before $name] 0] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "cells locked for legalization: [llength $locked]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  # A net is routed again when its pins changed, one of its cells is new, resized or moved, or it has no wires.
  set places_after [cell_places $block]
  set pins_after [net_pins $block]
  set changed_nets [dict create]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
      dict set changed_nets $name 1
    }
  }
  # The global router's incremental mode, under which the repair runs, drops the detailed wires of every net that a
  # repair move touches, a swap of threshold voltage in place included (three open nets at such a cell of P16 in the
  # sign-off run S14). Every signal net with two pins or more and no wires is routed again.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] != "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set changed_nets [$net getName] 1
    }
  }
  set changed_cells 0
  dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] == $place} {
      continue
    }
    incr changed_cells
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  set unrouted_wires 0
  foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted_wires
    }
  }
  puts "cells new, resized or moved: $changed_cells; nets changed or without wires: [dict size $changed_nets],\
    wires removed: $unrouted_wires"
  if {[dict size $changed_nets] == 0} {
    puts "detailed route not run: no net changed, the routed wires are kept"
    return
  }

  # INCREMENTAL ROUTE
  # Only the changed nets get new guides. The others keep their guides and wires, and the power grid stays as it is.
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  global_connect
  set unguided 0
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      puts "changed net without guides: $name"
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "$unguided changed nets have no route guides"
  }

  # DETAILED ROUTE
  detailed_route_with_access_retry $block $build_dir

  # MARKERS LEFT
  # The router does not move the kept wires of unchanged nets. In E3 the incremental route of P8 stayed at 276
  # violations from its 12th pass on, shorts on M2 to M4 between new nets (net7514 alone in several) and such kept
  # wires. Every signal net named in a marker then loses its wires and is routed again on its guides, up to three
  # times.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set marker_nets [eco_marker_nets $block $build_dir/eco_drc.rpt]
    if {[llength $marker_nets] == 0} {
      break
    }
    foreach net $marker_nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "marker pass $pass: wires removed from [llength $marker_nets] nets named in the router's markers"
    detailed_route_with_access_retry $block $build_dir
  }

  # FILL
  # As after the routing stage.
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

  puts "detailed route violations [route_violations $build_dir/eco_drc.rpt]"
}
