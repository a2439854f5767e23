# msec_top port register clock latency, for the ECO's repair stages

# Late port registers
# The frozen top's clock pin slew repair splits a long leaf, so that its far
# registers hang on a BUFx16f one stage below the leaf buffer. In run 26
# such a group of egress data registers came out 48.0 ps behind the register
# mean at SS on the frozen top, and 49.3 ps once the update's wire
# capacitance was in, over the port skew limit of 48.5 ps. A repeater on a
# leaf net that drives a port register later than the mean by more than
# the limit given is therefore moved up one stage, beside the leaf buffer,
# onto the net that feeds it. Both nets lose their wires, to be routed at
# the stage's start (route_unrouted_nets). The move edits the database
# outside the resizer, which leaves nets marked invalid in the estimator,
# and the next repair command then stops on EST-0104 (run 27). So the
# caller estimates every net again and reads the SPEF over it, and the two
# nets then get the placement estimate.
proc port_registers {} {
  set registers [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return $registers
}

proc is_leaf_net {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

proc hoist_late_port_repeaters {limit} {
  set registers [port_registers]
  set ::register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::register_clock_pins [get_full_name $pin] 1
  }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set times [lmap corners [dict values $latencies] {dict get $corners ss}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set late 0
  set moves [dict create]
  dict for {pin corners} $latencies {
    if {![dict exists $registers [get_full_name [$pin instance]]]
        || [dict get $corners ss] - $mean <= $limit * 1e-12} {
      continue
    }
    incr late
    set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set input_net [get_nets -of_objects [get_pins [get_full_name $repeater]/A]]
    set leaf_buffer [get_cells -of_objects [get_pins -of_objects $input_net -filter "direction == output"]]
    if {![string match BUF* [get_property $repeater ref_name]] || ![string match BUF* [get_property $leaf_buffer ref_name]]
        || ![is_leaf_net $input_net]} {
      continue
    }
    set feed [get_nets -of_objects [get_pins [get_full_name $leaf_buffer]/A]]
    dict set moves [get_full_name $repeater] [list $input_net $feed]
  }
  set nets {}
  dict for {name pair} $moves {
    lassign $pair leaf feed
    set iterm [[[ord::get_db_block] findInst $name] findITerm A]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $feed]
    foreach net [list $leaf $feed] {
      set wire [[sta::sta_to_db_net $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend nets [get_full_name $net]
    }
    utl::info FLW 190 "$name moved from [get_full_name $leaf] to [get_full_name $feed]"
  }
  set ::port_skew_repair [list $late [dict size $moves] [lsort -unique $nets]]
}
set ::port_skew_repair {0 0 {}}
