# CLOCK TRUNK NETS
# The tree is walked from each clock's port through cells of one input and one output without a clock pin, as the
# rule audit walks it, and a net whose loads are all such cells lies above the last buffer level.
proc tree_cell_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return NULL
  }
  set inputs 0
  set outputs {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type == "CLOCK"} {
      return NULL
    }
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] == "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {$inputs != 1 || [llength $outputs] != 1} {
    return NULL
  }
  return [$inst findITerm [lindex $outputs 0]]
}

proc clock_trunk_nets {block} {
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm != "NULL" && [$bterm getNet] != "NULL"} {
        lappend frontier [$bterm getNet]
      }
    }
  }
  set trunk_nets {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output [tree_cell_output [$iterm getInst]]
      if {$output == "NULL"} {
        set trunk 0
      } elseif {[$output getNet] != "NULL"} {
        lappend frontier [$output getNet]
      }
    }
    if {$trunk} {
      lappend trunk_nets $net
    }
  }
  return $trunk_nets
}

# CLOCK TRUNK GUIDES
# A trunk net's guide off the clock layers must cover one of its pins, where the via stack goes down to the pin.
proc clock_trunk_stray_guides {block} {
  set clock_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [$block getMinLayerForClock] && $level <= [$block getMaxLayerForClock]} {
      lappend clock_layers [$layer getName]
    }
  }
  set stray 0
  foreach net [clock_trunk_nets $block] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] in $clock_layers} {
        continue
      }
      set box [$guide getBox]
      set on_pin 0
      foreach pin $pins {
        if {[$pin xMin] < [$box xMax] && [$pin xMax] > [$box xMin] && [$pin yMin] < [$box yMax] && [$pin yMax] > [$box yMin]} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        incr stray
        puts [format "clock trunk guide off the clock layers: %s on %s at (%.3f %.3f) (%.3f %.3f)" [$net getName] \
          [[$guide getLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  return $stray
}

# CLOCK TRUNK RULE
# The tree builder gives its root nets double spacing, which the clock layers, thinned by straps and the reserved
# tracks, cannot spare, so that rule goes. Every trunk net takes instead a rule of the default width and spacing,
# because the global router assigns layers to nets with a rule before all others. Without it a trunk net came after
# the short signal nets, met a run whose only clock layer of that direction they had filled, and the router lowered
# the net's bottom layer for the rest of its tree. In P9 four trunk nets got M4 runs this way, and they carried 60 of
# the audit's 71 clock-layer markers.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule == "NULL"} {
  set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] == "ROUTING"} {
      set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
set trunk_nets [clock_trunk_nets $block]
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}
puts "clock trunk nets on rule clock_trunk: [llength $trunk_nets]"
