# msec_top register clock pin slew on extracted routes, for the frozen top's
# electrical repair (flow/msec_top/6_eco.tcl) and the kit-update ECO's
# repair stages (eco/top_3_repair.tcl). Sourced after backend.tcl.

# Register clock pin slew
# signoff holds every register clock pin to 60 ps at TT. The x2 flops and
# the heavier wires took run 15's worst from 67.7 to 72.8 ps in the trial
# (runs/17), and run 16 keeps 55.7 ps. The pins over 55 ps are read on the
# extracted routes before anything changes, because the placement estimate
# read such a leaf net 30 ps short (runs/16).
#
# The slow pins are the far end of a leaf net. Run 21 gave each group of
# them a BUFx16f at its own centroid, so the repeater's input (2.4 fF, five
# flop clock pins) hung on the far end of the same wire, and the leaf's
# other far pins got slower: on clknet_leaf_32 two such repeaters took
# u_key_expand.older_q[26] from 53.9 to 65.3 ps at TT, with the same wire
# capacitance (runs/22). So the leaf is split instead: every register clock
# pin at least half as far from the leaf buffer as its farthest load, and
# every slow pin, moves to a BUFx16f placed a fifth of the way from the
# leaf buffer to those pins' centroid. The leaf keeps its near half and the
# repeater's input at its root end. The leaf buffer is not upsized: in run
# 21 the BUFx24 raised its own input slew by 2 ps and left the far pins as
# they were.
proc slow_register_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [pin_slew $pin tt] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slow_pins_by_net {limit} {
  set by_net [dict create]
  foreach pin [slow_register_clock_pins $limit] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $by_net
}

# The register clock pins of a net that lie at least half as far from its
# driver as its farthest load, with the given slow pins, as
# {driver_x driver_y far_pins}, in database units.
proc far_register_pins {net slow_pins} {
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set loads {}
  set farthest 0
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set farthest [expr {max($farthest, $distance)}]
    lappend loads [list $pin $distance]
  }
  set far [dict create]
  foreach pin $slow_pins {
    dict set far [get_full_name $pin] $pin
  }
  foreach load $loads {
    lassign $load pin distance
    if {[dict exists $register_pins [get_full_name $pin]] && 2 * $distance >= $farthest} {
      dict set far [get_full_name $pin] $pin
    }
  }
  return [list $driver_x $driver_y [dict values $far]]
}

proc repair_clock_pin_slew {limit {prefix eco_clock_repeater}} {
  set slow [llength [slow_register_clock_pins $limit]]
  set repeaters 0
  set moved 0
  dict for {net pins} [slow_pins_by_net $limit] {
    lassign [far_register_pins $net $pins] driver_x driver_y far
    set xs {}
    set ys {}
    foreach pin $far {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {$driver_x + 0.2 * ([tcl::mathop::+ {*}$xs] / [llength $xs] - $driver_x)}]
    set y [expr {$driver_y + 0.2 * ([tcl::mathop::+ {*}$ys] / [llength $ys] - $driver_y)}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $far -location [list [microns $x] [microns $y]] \
      -buffer_name ${prefix}_ -net_name ${prefix}_net_
    incr repeaters
    incr moved [llength $far]
  }
  set ::clock_slew_repair [list $slow $repeaters $moved [llength [slow_register_clock_pins $limit]]]
}
set ::clock_slew_repair {0 0 0 0}
