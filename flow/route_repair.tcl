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

# One hold buffer at the load pin `load`, of the smallest HB cell that
# gives the endpoint `pin` 8 ps of hold, or of the largest. Returns the
# buffer's name, its cell and the names of the nets to route again.
set ::hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
proc insert_hold_buffer {load pin} {
  set iterm [sta::sta_to_db_pin $load]
  set nets [list [[$iterm getNet] getName]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $::hold_cells 0]_ASAP7_75t_R -load_pins $load \
    -location [list [microns $x] [microns $y]] -buffer_name hold_route_ -net_name hold_route_net_
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend nets [[$iterm getNet] getName]
  foreach cell $::hold_cells {
    if {$cell ne [lindex $::hold_cells 0]} {
      replace_cell [get_cells [$buffer getName]] ${cell}_ASAP7_75t_R
    }
    if {[slack_at $pin min] >= 8} {
      break
    }
  }
  return [list [$buffer getName] $cell $nets]
}

# Removes the hold buffer `name` and joins its two nets again. The name is
# checked first: remove_buffers with no cell removes every buffer.
proc remove_hold_buffer {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || ![string match HB* [get_property $cell ref_name]]} {
    utl::error FLW 184 "$name is not a hold buffer"
  }
  remove_buffers $cell
  if {[get_cells -quiet $name] ne ""} {
    utl::error FLW 185 "$name was not removed"
  }
}

# The input pin on the worst hold path to `pin` whose setup paths keep the
# most slack, if they keep over 40 ps, the most that a hold cell at SS
# takes: a buffer there delays the short path and no setup-critical one.
proc hold_branch {pin} {
  # A path found is freed by the next search, so the scene is kept.
  set worst_scene ""
  set worst_slack 1e6
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -to $pin -path_delay min -corner $scene] {
      if {[get_property $path slack] < $worst_slack} {
        set worst_slack [get_property $path slack]
        set worst_scene $scene
      }
    }
  }
  if {$worst_scene eq ""} {
    return ""
  }
  set pins {}
  foreach path [find_timing_paths -to $pin -path_delay min -corner $worst_scene] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set best ""
  set best_slack 40
  foreach candidate $pins {
    if {[get_full_name $candidate] eq [get_full_name $pin] || [get_property $candidate direction] ne "input"
        || [sta::is_clock $candidate]
        || [regexp {^(SDFH|ICG|DFF|DHL|DLL)} [get_property [get_cells -of_objects $candidate] ref_name]]} {
      continue
    }
    set setup [get_property $candidate slack_max]
    if {$setup > $best_slack} {
      set best $candidate
      set best_slack $setup
    }
  }
  return $best
}

# Hold buffers
# Each endpoint under 6 ps of hold at any scene, which leaves the 4 to 6 ps by
# which flat timing reads hold inside a block worse, gets the smallest HB
# cell at its pin that gives it 8 ps and keeps 5 ps of setup. Where a cell
# at the pin would leave under 5 ps of setup, the short and the long paths
# meet before the pin: the clean-checkout run of runs/20 stopped on
# u_key_expand.rk_data[80], whose hold path came from a key register and
# whose setup path from the expander's own loop, and a buffer at D left
# 1.6 ps of setup. The buffer then goes on the short path's own branch, at
# the input on the worst hold path whose paths keep the most setup, up to
# three times for one endpoint. Their nets are routed again incrementally,
# with every other cell locked. Returns the number of buffers and of nets
# routed again, and the router's violations.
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
    foreach endpoint [dict keys $short] {
      set pin [get_pins $endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [insert_hold_buffer $pin $pin] buffer cell nets
      dict set added $buffer 1
      foreach net $nets {
        dict set touched_nets $net 1
      }
      set hold [slack_at $pin min]
      set setup [slack_at $pin max]
      utl::info FLW 71 "$endpoint: $buffer, $cell, about [format %.1f $hold] ps of hold and [format %.1f $setup] ps of setup"
      if {$setup < 5} {
        # The buffer at the pin delays the setup paths into it as well. It
        # goes again, and buffers go instead on the short paths' own
        # branches, where the setup paths do not pass.
        remove_hold_buffer $buffer
        dict unset added $buffer
        for {set round 0} {$round < 3 && [slack_at $pin min] < 6} {incr round} {
          set branch [hold_branch $pin]
          if {$branch eq ""} {
            break
          }
          lassign [insert_hold_buffer $branch $pin] buffer cell nets
          dict set added $buffer 1
          foreach net $nets {
            dict set touched_nets $net 1
          }
          set through [get_property [get_pins $buffer/Y] slack_max]
          utl::info FLW 186 "$endpoint: $buffer, $cell, on the branch at [get_full_name $branch],\
            about [format %.1f [slack_at $pin min]] ps of hold and [format %.1f [slack_at $pin max]] ps of setup,\
            [format %.1f $through] ps of setup through the buffer"
          if {$through < 5} {
            utl::error FLW 187 "$buffer leaves [format %.1f $through] ps of setup on the paths through it"
          }
        }
        set hold [slack_at $pin min]
        set setup [slack_at $pin max]
      }
      # One HB4 gives about 20 ps at FF. A pin that needs more, with setup
      # to spare, gets further hold cells in series at the pin, up to two
      # (runs/22: g_pair[1].rk_data_q[35] read -16.3 ps before repair and
      # +3.9 ps behind one HB4, with 620.8 ps of setup). A cell that would
      # leave less than 5 ps of setup goes again.
      for {set round 0} {$round < 2 && $hold < 6 && $setup >= 5} {incr round} {
        lassign [insert_hold_buffer $pin $pin] buffer cell nets
        dict set added $buffer 1
        foreach net $nets {
          dict set touched_nets $net 1
        }
        set hold [slack_at $pin min]
        set setup [slack_at $pin max]
        utl::info FLW 188 "$endpoint: $buffer, $cell, in series, about [format %.1f $hold] ps of hold and [format %.1f $setup] ps of setup"
        if {$setup < 5} {
          remove_hold_buffer $buffer
          dict unset added $buffer
          set hold [slack_at $pin min]
          set setup [slack_at $pin max]
          break
        }
      }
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

    # A removed hold buffer took one of its two nets with it.
    foreach name [dict keys $touched_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        dict unset touched_nets $name
        continue
      }
      set wire [$net getWire]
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

# Kept wires with a cut end on a pin at a gcell line
# A detailed route of a database that keeps its wires stopped four times in
# runs/19 on DRT-1231, "pin does not have access point", on nets that had
# kept their wires. Each of the four nets had a wire end of no extension (a
# cut end) on the pin, on the pin's layer, exactly on a gcell line: the
# earlier route had split its wire there at the edge of a worker, and the
# pin's access point lay 9 or 15 nm to the other side of the line. In a new
# session, a worker whose box begins at that line finds the cut end on the
# pin (FlexDRWorker::initNets_searchRepair_pin2epMap counts cut ends and
# vias), but no access point of the pin inside its box, and the router stops
# (FlexDRWorker::initNet_term_helper). The router runs such a worker only
# where it has violations to repair, so the stop depended on where the edit
# fell. Such nets lose their wires here, after the global route, and the
# detailed router routes them again from their guides with the edited nets:
# 45 pins on the top's run-19 route, 17 on the channel ECO's stopped input,
# among them all four stopped pins. Returns the number of nets.
proc free_cut_pin_ends {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set pin_layers [dict create]
  set decoder [odb::dbWireDecoder]
  set freed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Cut ends on a gcell line
    set ends {}
    $decoder begin $wire
    set layer ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0 && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
          lappend ends [list $x $y $layer]
        }
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getName]
      }
    }
    if {![llength $ends]} {
      continue
    }
    # On a pin of the net
    set found 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {![dict exists $pin_layers $mterm]} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
              lappend layers [[$box getTechLayer] getName]
            }
          }
        }
        dict set pin_layers $mterm [lsort -unique $layers]
      }
      set box [$iterm getBBox]
      foreach end $ends {
        lassign $end x y layer
        if {$layer in [dict get $pin_layers $mterm]
            && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {$found} {
      odb::dbWire_destroy $wire
      lappend freed [$net getName]
    }
  }
  utl::info FLW 78 "[llength $freed] nets with a cut wire end on a pin at a gcell line lose their wires"
  return [llength $freed]
}

# Detailed route of a routed database after an edit
# The nets that could stop it on DRT-1231 lose their wires first
# (free_cut_pin_ends). If it stops on DRT-1231 all the same, the stage stops,
# and eco/route_retry.sh runs it again on a copy of its input with the named
# pins' nets unrouted: a retry inside the stopped session keeps what the
# stopped pass did (runs/19). Returns the router's violations.
proc detailed_route_again {report} {
  free_cut_pin_ends
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  return [drt::detailed_route_num_drvs]
}
