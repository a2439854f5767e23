# Repairs that resize and add cells on a routed database

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

proc pin_shapes {master} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [lsort $shapes]
  }
  return $pins
}

# `repair` is a repair_design or repair_timing command. The wires are set
# aside first, because on a routed block the repair switches to
# detailed-route parasitics and then stops in the global router; the
# extracted parasitics stay with every net that keeps its pins, and new nets
# get the placement estimate. Only the changed cells and the neighbours in
# their way are legalized, every other wire goes back, and the nets whose
# pins changed or moved are routed again. Returns the numbers of cells
# added, resized and moved and of nets routed again, and the router's
# violations.
proc repair_routed {build signal_layers clock_layers adjustment label repair} {
  set block [ord::get_db_block]
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set start_nets [dict create]
  foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
  }

  # Wires set aside
  set extracted [sta::worst_slack_cmd max]
  set stash [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set stash [$net getName] $wire
    }
  }
  if {abs([sta::worst_slack_cmd max] - $extracted) > 1e-15} {
    utl::error FLW 150 "setting the wires aside changed the worst setup slack"
  }

  # Repair
  uplevel #0 $repair
  foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      lappend added $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
      lappend resized $inst
    }
  }
  # A pin swap changes no cell but moves nets between its pins.
  set swapped 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] ne [net_pins $net]} {
      incr swapped
    }
  }
  if {![llength $added] && ![llength $resized] && !$swapped} {
    dict for {name wire} $stash {
      $wire attach [$block findNet $name]
    }
    utl::info FLW 153 "$label repair: no cell changed"
    return {0 0 0 0 ""}
  }

  # Legalization of the changed cells
  # Each is freed with the cells that its new width overlaps.
  set free [dict create]
  foreach inst [concat $added $resized] {
    dict set free $inst 1
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {![$other isPlaced] || [[$other getMaster] isBlock]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        dict set free $other 1
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
        && [lrange [dict get $start_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      if {![dict exists $free $inst]} {
        utl::error FLW 151 "$name moved in the $label repair's legalization, but it was locked"
      }
      lappend moved $inst
    }
  }

  # Nets routed again
  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach inst $resized {
    set old_shapes [pin_shapes [[ord::get_db] findMaster [lindex [dict get $start_cells [$inst getName]] 0]]]
    set new_shapes [pin_shapes [$inst getMaster]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
          && (![dict exists $old_shapes $pin] || [dict get $old_shapes $pin] ne [dict get $new_shapes $pin])} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name wire} $stash {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $wire attach $net
    }
    if {$net eq "NULL" || [dict exists $touched $name]} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $adjustment
  set report $build/reports/6_final_${label}_congestion.rpt
  file delete $report
  global_route -congestion_report_file $report -allow_congestion
  if {[file exists $report]} {
    set stream [open $report]
    set congested [regexp -all -line {^violation type: .* congestion$} [read $stream]]
    close $stream
    if {$congested} {
      utl::error FLW 152 "global route left $congested congested gcells after the $label repair"
    }
  }
  set violations [detailed_route_again $build/reports/6_final_${label}_drc.rpt]
  utl::info FLW 153 "$label repair: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [dict size $touched] nets routed again"
  return [list [llength $added] [llength $resized] [llength $moved] [dict size $touched] $violations]
}

# Nets that lost their wires for a retry of the stage
# eco/route_retry.sh runs a stopped route stage again on a copy of its
# input database in which the nets of the pins that the router named in
# DRT-1231 have no wire. Those nets are routed here, at the stage's start,
# since an incremental global route later in the stage routes only the
# nets that it changed. On a database straight from a route no signal net
# of two pins or more is without a wire, and this does nothing. Returns the
# number of nets routed.
proc route_unrouted_nets {build signal_layers clock_layers adjustment} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {!$unrouted} {
    return 0
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $adjustment
  set report $build/reports/unrouted_congestion.rpt
  file delete $report
  global_route -congestion_report_file $report -allow_congestion
  if {[file exists $report]} {
    set stream [open $report]
    set congested [regexp -all -line {^violation type: .* congestion$} [read $stream]]
    close $stream
    if {$congested} {
      utl::error FLW 157 "global route left $congested congested gcells routing the unrouted nets"
    }
  }
  set violations [detailed_route_again $build/reports/unrouted_drc.rpt]
  if {$violations} {
    utl::error FLW 158 "$violations routing violations after routing $unrouted unrouted nets"
  }
  utl::warn FLW 159 "$unrouted nets without a wire routed at the stage's start"
  return $unrouted
}
