# Repairs on a routed database, shared by both levels' final stages

# Vt swaps on routed paths
# A swap between the LVT and RVT flavours of a cell keeps its size, pins and
# wires, so it needs no new routing. The data path cells of every path under
# `target` ps of setup take LVT where hold at their outputs keeps `keep` ps,
# and those of every path under `target` ps of hold take RVT where setup
# keeps `keep` ps. Flops, clock gates and the clock tree are left alone.
# Returns the number of swaps.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDFH|ICG|DFF|DHL|DLL)} [get_property $cell ref_name]]} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

proc vt_swap {check target keep} {
  lassign [dict get {max {_R _L min} min {_L _R max}} $check] from to other
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay $check -slack_max $target -group_path_count 2000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      foreach cell [path_cells $path] {
        dict set names [get_full_name $cell] 1
      }
    }
    set changed 0
    foreach name [dict keys $names] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![string match *$from $master]} {
        continue
      }
      set swapped [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$swapped] eq ""} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      replace_cell $cell $swapped
      if {[get_property $output slack_$other] < $keep} {
        replace_cell $cell $master
      } else {
        incr swaps
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  return $swaps
}

# Worst slack at a pin over every scene
proc slack_at {pin check} {
  set slack 1e6
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -to $pin -path_delay $check -corner $scene] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}

# Hold buffers
# Each endpoint under 6 ps of hold at any scene, which leaves the 4 to 6 ps by
# which flat timing reads hold inside a block worse, gets the smallest HB
# cell at its pin that gives it 8 ps and keeps 5 ps of setup. Their nets are
# routed again incrementally, with every other cell locked. Returns the
# number of buffers and of nets routed again, and the router's violations.
proc buffer_hold_endpoints {build signal_layers clock_layers adjustment} {
  set block [ord::get_db_block]
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max 6 -group_path_count 200 -endpoint_path_count 1] {
    dict set short [get_full_name [get_property $path endpoint]] 1
  }
  set added {}
  set touched_nets {}
  set route_violations ""
  if {[dict size $short]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $adjustment
    global_route -start_incremental
    set start_places {}
    foreach inst [$block getInsts] {
      dict set start_places [$inst getName] [$inst getLocation]
    }
    set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    foreach endpoint [dict keys $short] {
      set pin [get_pins $endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      dict set touched_nets [[$iterm getNet] getName] 1
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell [lindex $hold_cells 0]_ASAP7_75t_R -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name hold_route_ -net_name hold_route_net_
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      dict set added [$buffer getName] 1
      dict set touched_nets [[$iterm getNet] getName] 1
      foreach cell $hold_cells {
        if {$cell ne [lindex $hold_cells 0]} {
          replace_cell [get_cells [$buffer getName]] ${cell}_ASAP7_75t_R
        }
        if {[slack_at $pin min] >= 8} {
          break
        }
      }
      set hold [slack_at $pin min]
      set setup [slack_at $pin max]
      utl::info FLW 71 "$endpoint: [$buffer getName], $cell, about [format %.1f $hold] ps of hold and [format %.1f $setup] ps of setup"
      if {$hold < 6 || $setup < 5} {
        utl::error FLW 72 "$endpoint has no hold cell that keeps 6 ps of hold and 5 ps of setup"
      }
    }

    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    dict for {name start} $start_places {
      if {[[$block findInst $name] getLocation] ne $start} {
        utl::error FLW 73 "$name moved in the hold repair's legalization"
      }
    }

    foreach name [dict keys $touched_nets] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    file delete $build/reports/6_final_congestion.rpt
    global_route -end_incremental -congestion_report_file $build/reports/6_final_congestion.rpt -allow_congestion
    if {[file exists $build/reports/6_final_congestion.rpt]} {
      set stream [open $build/reports/6_final_congestion.rpt]
      set congested [regexp -all -line {^violation type: .* congestion$} [read $stream]]
      close $stream
      if {$congested} {
        utl::error FLW 74 "global route left $congested congested gcells after the hold repair"
      }
    }
    set route_violations [detailed_route_again $build/reports/6_final_drc.rpt]
  }
  utl::info FLW 75 "[dict size $added] hold buffers, [dict size $touched_nets] nets routed again"
  return [list [dict size $added] [dict size $touched_nets] $route_violations]
}

# Detailed route of a routed database after an edit
# It can stop on DRT-1231, a pin without an access point, on a net that kept
# its wire. The stage then stops, and eco/route_retry.sh runs it again on a
# copy of its input with the named pins' nets unrouted: a retry inside the
# stopped session keeps what the stopped pass did (runs/19). Returns the
# router's violations.
proc detailed_route_again {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  return [drt::detailed_route_num_drvs]
}
