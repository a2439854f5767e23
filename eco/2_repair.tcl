# msec_channel kit-update ECO: setup and hold repair at SS and FF on extracted routes
#   DATABASE=... SPEF=... STAGE_NAME=2_repair|4_repair
source [file join [file dirname [info script]] eco_kit.tcl]
set input $::env(DATABASE)
set spef $::env(SPEF)
set stage [setting STAGE_NAME 2_repair]

add_scenes {FF TT}
read_db $input
set block [ord::get_db_block]
design_settings
foreach name [dict keys $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}

# Parasitics and constraints
# Before routing, every net carries its frozen wire, extracted with the
# updated rules in the swap stage, also where the swaps took the wire away.
# After routing, every net carries its new wire. The SDC is read between
# two reads of the SPEF, as in sign-off (kit.tcl).
read_sdc_extracted $sdc $spef
proc scene_slacks {} {
  set slacks {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    lappend slacks $name [picoseconds [sta::worst_slack_scene $scene max]] [picoseconds [sta::worst_slack_scene $scene min]]
  }
  return $slacks
}
set before [scene_slacks]
set stream [open $build/reports/${stage}_before.txt w]
report_stage $stream "msec_channel ECO before repair ($stage): $input, $spef"
close $stream

# Netlist and places before repair
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}

# Wires set aside
# repair_timing on a block with wires switches to routed parasitics and
# then crashes in the global router (GRouteDbCbk::instItermsDirty), so every
# wire is detached from its net for the repair and attached again after it.
# The extracted parasitics stay on the nets meanwhile, and the slack must not
# move when the wires go.
set setup_extracted [sta::worst_slack_cmd max]
set stash [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set stash [$net getName] $wire
  }
}
if {[design_is_routed]} {
  fail "the block still counts as routed with its wires detached"
}
if {abs([sta::worst_slack_cmd max] - $setup_extracted) > 1e-15} {
  fail "detaching the wires changed the worst setup slack, so the extracted parasitics are lost"
}
utl::info FLW 130 "[dict size $stash] wires set aside"

# Nets that repair made have no extracted wire, so each step's new nets get
# the placement estimate with the updated RC before the next step times them.
proc estimate_new_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $::start_nets [$net getName]] && ![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
      incr count
    }
  }
  return $count
}

# Repair
# Setup is repaired to 5 ps at SS, hold to 8 ps at FF: the routes of the
# changed nets move slack by a few ps, and hold inside the channel reads 4 to
# 6 ps worse in flat timing than alone (as in 6_final.tcl). Slew keeps 10%
# of the limit, since the parasitics are extracted. scan_en is freed around
# repair_design and hold repair, so that shift paths are repaired too, and
# the HB delay cells are allowed for hold only. The functional SDC lifts
# hold from scan_in, but shift mode keeps it, with the same zero delay from
# the mean clock arrival, so the lift is reset for hold repair and set again
# after it, as in the clock tree stage: with the lift kept, run 26's ECO left
# scan_in[2] to u_output_queue.out_data[10]/SI at -1.0 ps of shift hold at
# FF, and no later stage times that path.
set setup_margin 5
set hold_margin 8
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_new_nets

# Each repair step times the nets that it makes itself without parasitics,
# so a step runs again, at most twice more, while its new nets' estimates
# leave the margin unmet.
for {set pass 0} {$pass < 3} {incr pass} {
  repair_timing -setup -setup_margin $setup_margin -verbose
  estimate_new_nets
  if {[sta::worst_slack_cmd max] >= $setup_margin * 1e-12} {
    break
  }
}
set hold_buffers [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_buffers
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
for {set pass 0} {$pass < 3} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  set new_nets [estimate_new_nets]
  if {[sta::worst_slack_cmd min] >= $hold_margin * 1e-12} {
    break
  }
}
set_false_path -hold -from [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_buffers

# Clock pin slew
# signoff holds every register clock pin to 60 ps at TT, and the first ECO
# route left one at 60.4 ps, at the end of a 50 um repeater net (run 14).
# The driver of each register clock pin over 55 ps becomes a BUFx24 of its
# flavour, and a pin still over 55 ps then gets a BUFx16f halfway along its
# wire, as the clock tree stage does.
set clock_limit 55.0
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[pin_slew $pin tt] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}
set clock_upsized 0
set clock_repeaters 0
foreach pin [slow_clock_pins $clock_limit] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if {[regexp {^BUFx\w+_ASAP7_75t_(R|L)$} $master -> flavour] && $master ne "BUFx24_ASAP7_75t_$flavour"} {
    replace_cell $driver BUFx24_ASAP7_75t_$flavour
    incr clock_upsized
  }
}
foreach pin [slow_clock_pins $clock_limit] {
  set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] found x0 y0
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x1 y1
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pin \
    -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
    -buffer_name eco_clock_repeater_ -net_name eco_clock_repeater_net_
  incr clock_repeaters
}
set new_nets [estimate_new_nets]
set slow_left [llength [slow_clock_pins $clock_limit]]
utl::info FLW 133 "clock pin slew: $clock_upsized drivers upsized, $clock_repeaters repeaters, $slow_left register clock pins over $clock_limit ps at TT"
set after [scene_slacks]
set stream [open $build/reports/${stage}_after.txt w]
report_stage $stream "msec_channel ECO after repair ($stage): extracted routes, $new_nets new nets estimated from placement"
close $stream

# Changes
set added {}
set resized {}
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
    lappend resized $inst
  }
}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name ([lindex $cell 0])"
  }
}

# Legalization
# New and resized cells, and the cells that they overlap, may move; every
# other cell is locked.
set changed [concat $added $resized]
set moved [legalize_only $block [concat $changed [overlapping $block $changed]]]

# Nets to route again
# A net is routed again when its pins changed, or when a cell on it moved
# or changed its pin shapes. A swap between the RVT and LVT flavour of a
# cell keeps its size and pins, so its nets keep their wires.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach inst $moved {
  foreach net [signal_nets $inst] {
    dict set touched [$net getName] 1
  }
}
foreach inst $resized {
  set old_master [[ord::get_db] findMaster [lindex [dict get $start_cells [$inst getName]] 0]]
  set old_shapes [pin_shapes $old_master]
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

# Wires back
set attached 0
set dropped 0
dict for {name wire} $stash {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $wire attach $net
  }
  if {$net eq "NULL" || [dict exists $touched $name]} {
    odb::dbWire_destroy $wire
    incr dropped
  } else {
    incr attached
  }
}
utl::info FLW 131 "$attached wires attached again, $dropped dropped"

write_db $build/$stage.odb

# Report
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set added_masters [dict create]
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
set stream [open $build/reports/$stage.txt w]
puts $stream "msec_channel kit-update ECO, repair of $input"
puts $stream "Setup margin $setup_margin ps at SS, hold margin $hold_margin ps at FF, banned cells dont_use"
puts $stream "Register clock pins over $clock_limit ps at TT: $clock_upsized drivers upsized, $clock_repeaters repeaters, $slow_left left"
puts $stream ""
puts $stream [format "%-8s %16s %16s %16s %16s" scene "setup before" "setup after" "hold before" "hold after"]
foreach {scene setup hold} $before {scene_after setup_after hold_after} $after {
  puts $stream [format "%-8s %16s %16s %16s %16s" $scene $setup $setup_after $hold $hold_after]
}
puts $stream ""
puts $stream [format "%-40s %8d" "instances added" [llength $added]]
puts $stream [format "%-40s %8d" "instances resized" [llength $resized]]
puts $stream [format "%-40s %8d" "instances removed" [llength $removed]]
puts $stream [format "%-40s %8d" "moved by legalization" [llength $moved]]
puts $stream [format "%-40s %8d" "nets without a wire" $unrouted]
puts $stream "Added instances by cell:"
dict for {master count} $added_masters {
  puts $stream [format "  %-30s %6d" $master $count]
}
puts $stream "Resized instances:"
foreach inst $resized {
  puts $stream "  [$inst getName] [lindex [dict get $start_cells [$inst getName]] 0] -> [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $stream "Removed: $entry"
}
close $stream
