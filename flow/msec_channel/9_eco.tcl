# msec_channel ECO on the routed database, for port skew and scan-enable slew
source [file join [file dirname [info script]] .. kit.tcl]
source [file join [file dirname [info script]] .. report_common.tcl]
source [file join [file dirname [info script]] backend.tcl]
set build $::env(BUILD)

add_scenes {FF TT}
read_db $::env(DATABASE)
design_settings
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(SPEF)
}
file mkdir $build/reports
set block [ord::get_db_block]

# Slack before the changes
set slack_before {}
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  dict set slack_before $name [list [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Worst slack in seconds of the paths to or from a pin, at one scene
proc slack_at {pin side scene direction} {
  set paths [find_timing_paths $direction $pin -path_delay $side -corner $scene]
  if {![llength $paths]} {
    return 1e-9
  }
  return [sta::time_ui_sta [get_property [lindex $paths 0] slack]]
}

proc pin_slew {pin scene} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3])}]
    }
  }
  return $slew
}

# A checksum of a net's wire, to tell which nets the router changed
proc wire_signature {wire} {
  set sum [$wire length]
  for {set index 0} {$index < [$wire length]} {incr index} {
    set sum [expr {($sum * 1000003 + [$wire getData $index] * 256 + [$wire getOpcode $index]) % 2305843009213693951}]
  }
  return $sum
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Incremental routing
# Fill comes out so that new and resized cells find room, and the global
# router then records every net that the changes below touch.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
remove_fillers
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
set start_wires {}
foreach net [$block getNets] {
  if {[set wire [$net getWire]] ne "NULL"} {
    dict set start_wires [$net getName] [wire_signature $wire]
  }
}
global_route -start_incremental

set added {}
set resized {}
set touched_nets {}

# Clock arrival of the port registers
# As in the stage reports: the latency of each register midway between early
# and late, and the mean of all registers, at each scene.
proc clock_arrival {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set means {}
  foreach name [sta::scenes] {
    set times {}
    dict for {pin corners} $latencies {
      lappend times [dict get $corners $name]
    }
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return [list $latencies $means $registers]
}
lassign [clock_arrival] latencies means port_registers

# Leaf nets with their sinks' mean offset and the clock gate above them
proc gate_above {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}
set leaves {}
dict for {pin corners} $latencies {
  dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $corners
}
set leaf_offsets {}
dict for {name sinks} $leaves {
  set offsets {}
  foreach scene [sta::scenes] {
    set times {}
    foreach corners $sinks {
      lappend times [dict get $corners $scene]
    }
    dict set offsets $scene [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $scene]}]
  }
  dict set leaf_offsets $name $offsets
}

# Port registers onto earlier leaves
# A port register more than 35 ps off the mean at any scene moves to the
# nearest leaf net within 10 um whose registers lie within 20 ps of the mean,
# under the same clock gate. The trunk stays as it is.
set moved_registers {}
dict for {pin corners} $latencies {
  set flop [get_full_name [$pin instance]]
  if {![dict exists $port_registers $flop]} {
    continue
  }
  set late 0
  foreach scene [sta::scenes] {
    set late [expr {max($late, abs([dict get $corners $scene] - [dict get $means $scene]))}]
  }
  if {$late <= 35e-12} {
    continue
  }
  set clock_iterm [sta::sta_to_db_pin $pin]
  set leaf [$clock_iterm getNet]
  set gate [gate_above $leaf]
  lassign [location $clock_iterm] x y
  set best ""
  dict for {name offsets} $leaf_offsets {
    set net [$block findNet $name]
    if {$net eq $leaf || [gate_above $net] ne $gate} {
      continue
    }
    set near 1
    dict for {scene offset} $offsets {
      if {abs($offset) > 20e-12} {
        set near 0
      }
    }
    lassign [location [$net getFirstOutput]] leaf_x leaf_y
    set distance [microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
    if {$near && $distance <= 10 && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 100 "$flop is [picoseconds $late] ps off the mean and has no leaf within reach"
  }
  set shift {}
  foreach scene [sta::scenes] {
    dict set shift $scene [expr {[dict get $corners $scene] - [dict get $means $scene] - [dict get $leaf_offsets [$best getName] $scene]}]
  }
  dict set moved_registers $flop [list $clock_iterm $leaf $best $shift]
  utl::info FLW 101 "$flop: [$leaf getName] to [$best getName], [format %.1f $best_distance] um away, [picoseconds [dict get $shift ss]] ps earlier at SS"
}

# Setup into the moved registers
# The clock comes earlier by the shift, so the data into the register loses
# that much setup. A hold buffer on the input port's path is stepped down
# (HB4 to HB1), the same one as long as it can go, until the path keeps the
# spine margin of 25 ps and no less than the scene's worst setup before,
# with the hold repair's 20 ps of hold. Each step is timed on the extracted
# wires, which a resize leaves valid.
set hold_steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
dict for {flop move} $moved_registers {
  lassign $move clock_iterm leaf best shift
  set data_pin [get_pins $flop/D]
  while {1} {
    set short 0
    foreach scene [sta::scenes] {
      set target [expr {max(25e-12, [lindex [dict get $slack_before $scene] 0])}]
      if {[slack_at $data_pin max $scene -to] - [dict get $shift $scene] < $target} {
        set short 1
      }
    }
    if {!$short} {
      break
    }
    set step ""
    foreach cell [get_fanin -to $data_pin -flat -only_cells] {
      if {![regexp {^(HB[234]xp67)_(.*)$} [get_property $cell ref_name] -> size flavour]} {
        continue
      }
      set endpoints [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
      if {[llength $endpoints] != 1 || [get_full_name $endpoints] ne [get_full_name $data_pin]} {
        continue
      }
      if {$step eq "" || [dict exists $resized [get_full_name $cell]]} {
        set step [list $cell $size $flavour]
      }
    }
    if {$step eq ""} {
      utl::error FLW 102 "$flop/D keeps too little setup and has no hold buffer left to step down"
    }
    lassign $step cell size flavour
    set name [get_full_name $cell]
    set smaller [lindex $hold_steps [expr {[lsearch $hold_steps $size] + 1}]]_$flavour
    if {![dict exists $resized $name]} {
      dict set resized $name [get_property $cell ref_name]
    }
    replace_cell $cell $smaller
    utl::info FLW 103 "$name: $size to $smaller"
    foreach scene [sta::scenes] {
      if {[slack_at $data_pin min $scene -to] + [dict get $shift $scene] < 20e-12} {
        utl::error FLW 104 "$flop/D would keep less than 20 ps of hold at $scene"
      }
    }
  }
  foreach scene [sta::scenes] {
    set setup_in [expr {[slack_at $data_pin max $scene -to] - [dict get $shift $scene]}]
    set hold_in [expr {[slack_at $data_pin min $scene -to] + [dict get $shift $scene]}]
    utl::info FLW 105 "$flop at $scene: about [picoseconds $setup_in] ps of setup and [picoseconds $hold_in] ps of hold in"
  }
}
dict for {flop move} $moved_registers {
  lassign $move clock_iterm leaf best shift
  $clock_iterm disconnect
  $clock_iterm connect $best
  dict set touched_nets [$leaf getName] 1
  dict set touched_nets [$best getName] 1
}

# Hold out of the moved registers
# On another leaf a register shares less of the tree with the registers it
# feeds, so their hold loses the reconvergence credit as well as the shift
# (18 ps more at FF on a scan hop). Each endpoint left under the hold
# repair's 20 ps gets the smallest HB cell at its pin that restores it. The
# two leaf nets keep their old extracted wires until routing, so these
# figures are estimates.
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
dict for {flop move} $moved_registers {
  set short {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -from [get_pins $flop/CLK] -path_delay min -corner $scene \
                    -group_path_count 100 -endpoint_path_count 1 -slack_max [sta::time_sta_ui 20e-12]] {
      dict set short [get_full_name [get_property $path endpoint]] 1
    }
  }
  foreach endpoint [dict keys $short] {
    set pin [get_pins $endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    dict set touched_nets [[$iterm getNet] getName] 1
    lassign [location $iterm] x y
    insert_buffer -buffer_cell [lindex $hold_cells 0]_ASAP7_75t_R -load_pins $pin -location [list [microns $x] [microns $y]] \
      -buffer_name hold_eco_ -net_name hold_eco_net_
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    dict set added [$buffer getName] 1
    dict set touched_nets [[$iterm getNet] getName] 1
    foreach cell $hold_cells {
      if {$cell ne [lindex $hold_cells 0]} {
        replace_cell [get_cells [$buffer getName]] ${cell}_ASAP7_75t_R
      }
      set hold 1.0
      foreach scene [sta::scenes] {
        set hold [expr {min($hold, [slack_at $pin min $scene -to])}]
      }
      if {$hold >= 20e-12} {
        break
      }
    }
    set setup 1.0
    foreach scene [sta::scenes] {
      set setup [expr {min($setup, [slack_at $pin max $scene -to])}]
    }
    utl::info FLW 106 "$endpoint: [$buffer getName], $cell, about [picoseconds $hold] ps of hold and [picoseconds $setup] ps of setup"
    if {$hold < 20e-12 || $setup < 25e-12} {
      utl::error FLW 107 "$endpoint has no hold cell that keeps 20 ps of hold and 25 ps of setup"
    }
  }
}

# Scan-enable slew
# The scan_en tree's nets are driven by BUFx24 already, and their slew is in
# the wire. Each net with a sink over 290 ps at any scene, 10 ps short of the
# 300 ps goal, hands the half of its sinks with the most slew to a BUFx16f at
# their centroid. The case analysis on scan_en is lifted meanwhile, as in
# the repair stages. Slews are read straight from the timing graph, which
# a worst-slack query brings up to date first.
unset_case_analysis [get_ports scan_en]
sta::worst_slack_cmd max
set split_nets {}
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      set slew 0.0
      foreach scene [sta::scenes] {
        set slew [expr {max($slew, [pin_slew $pin $scene])}]
      }
      lappend sinks [list $slew $iterm]
      set worst [expr {max($worst, $slew)}]
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {$worst > 290.0} {
      lappend split_nets $net [lsort -real -decreasing -index 0 $sinks]
    }
  }
  set nets $next
}
foreach {net sinks} $split_nets {
  set far [lrange $sinks 0 [expr {([llength $sinks] + 1) / 2 - 1}]]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set iterm [lindex $sink 1]
    lappend pins [get_pins [$iterm getName]]
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [microns [expr {$sum_x / [llength $far]}]]
  set y [microns [expr {$sum_y / [llength $far]}]]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
    -buffer_name scan_enable_split_ -net_name scan_enable_split_net_
  set split_net [[lindex $far 0 1] getNet]
  set buffer [[$split_net getFirstOutput] getInst]
  dict set added [$buffer getName] 1
  dict set touched_nets [$net getName] 1
  dict set touched_nets [$split_net getName] 1
  utl::info FLW 108 "[$net getName]: [llength $far] of [llength $sinks] sinks from [format %.1f [lindex $sinks 0 0]] ps onto [$buffer getName] at [format {%.1f %.1f} $x $y]"
}
set_case_analysis 0 [get_ports scan_en]

# Legal placement of the new and resized cells
# Every other cell is locked meanwhile, so that only these can move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]] && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of moved and resized cells
set moved {}
dict for {name start} $start_places {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $start} {
    dict set moved $name 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
dict for {name master} $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}

# New wires for every touched net
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
file delete $build/reports/9_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt -allow_congestion
set overflow 0
if {[file exists $build/reports/9_eco_congestion.rpt]} {
  set stream [open $build/reports/9_eco_congestion.rpt]
  set overflow [regexp -all -line {^violation type: .* congestion$} [read $stream]]
  close $stream
}
utl::info FLW 109 "global route overflow: $overflow congested gcells"
if {$overflow} {
  utl::error FLW 110 "global route left $overflow congested gcells, see $build/reports/9_eco_congestion.rpt"
}

# Detailed route
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
detailed_route -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
set route_violations [drt::detailed_route_num_drvs]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Nets with new wires
# The router also reshapes a few neighbours of the new wires, so every net
# is compared with its start.
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && (![dict exists $start_wires [$net getName]]
      || [dict get $start_wires [$net getName]] != [wire_signature $wire])} {
    incr rerouted
  }
}

check_antennas -report_file $build/reports/9_eco_antennas.txt
set antennas [ant::antenna_violation_count]

# Fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# Every row filled
set row_length {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [$box dx]
}
set cell_length {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict incr cell_length [$box yMin] [$box getDX]
  }
}
set unfilled 0
dict for {y length} $row_length {
  if {![dict exists $cell_length $y] || [dict get $cell_length $y] != $length} {
    incr unfilled
  }
}
if {$unfilled} {
  utl::error FLW 111 "$unfilled of [dict size $row_length] row heights are not filled"
}

write_db $build/9_eco.odb
write_def $build/9_eco.def
write_verilog $build/9_eco.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $build/9_eco.spef
}

# Slew against the 300 ps goal
# Counted with scan_en free, so that its tree is read like any other net.
unset_case_analysis [get_ports scan_en]
sta::worst_slack_cmd max
set slews {}
foreach scene [sta::scenes] {
  dict set slews $scene [list 0.0 "" 0]
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  foreach scene [sta::scenes] {
    set slew [pin_slew $pin $scene]
    lassign [dict get $slews $scene] worst worst_pin over
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew >= 300.0} {
      incr over
    }
    dict set slews $scene [list $worst $worst_pin $over]
  }
}
set_case_analysis 0 [get_ports scan_en]

# Port skew after the changes
lassign [clock_arrival] latencies means port_registers
set port_skew {}
dict for {pin corners} $latencies {
  if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
    continue
  }
  dict for {scene time} $corners {
    set offset [expr {abs($time - [dict get $means $scene])}]
    if {![dict exists $port_skew $scene] || $offset > [dict get $port_skew $scene]} {
      dict set port_skew $scene $offset
    }
  }
}

set stream [open $build/reports/9_eco_timing.txt w]
report_stage $stream "msec_channel after the ECO, functional mode, extracted parasitics"
puts $stream [format "%-6s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
set worse 0
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  lassign [dict get $slack_before $name] setup hold
  set setup_after [sta::worst_slack_scene $scene max]
  set hold_after [sta::worst_slack_scene $scene min]
  puts $stream [format "%-6s %12s %12s %12s %12s" $name [picoseconds $setup] [picoseconds $setup_after] [picoseconds $hold] [picoseconds $hold_after]]
  if {$setup_after < $setup - 1e-12 || $hold_after < $hold - 1e-12} {
    incr worse
  }
}
puts $stream ""
puts $stream [format "%-6s %14s %12s   %s" scene "worst slew ps" "over 300" "worst pin"]
foreach name [sta::scenes] {
  lassign [dict get $slews $name] worst worst_pin over
  puts $stream [format "%-6s %14.1f %12d   %s" $name $worst $over $worst_pin]
}
puts $stream ""
puts $stream "cells added               [dict size $added]"
puts $stream "cells resized             [dict size $resized]"
puts $stream "cells moved               [dict size $moved]"
puts $stream "nets rerouted             $rerouted ([dict size $touched_nets] of them touched by the changes)"
puts $stream "global route overflow     $overflow"
puts $stream "detailed route violations $route_violations"
puts $stream "antenna violations        $antennas"
puts $stream "rows not filled           $unfilled"
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/9_eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  >> $build/reports/9_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_eco_electrical.txt

# Goals
# Port registers within 40 ps of the mean, no pin at 300 ps of slew, and
# slack within 1 ps of its start at every scene. The picosecond allows for
# the coupling of wires that the router moved beside the new ones.
dict for {scene offset} $port_skew {
  if {$offset >= 40e-12} {
    utl::error FLW 112 "port skew is [picoseconds $offset] ps at $scene"
  }
}
dict for {name record} $slews {
  if {[lindex $record 2]} {
    utl::error FLW 113 "[lindex $record 2] pins at $name have 300 ps of slew or more"
  }
}
if {$worse} {
  utl::error FLW 114 "slack fell at $worse scenes"
}
