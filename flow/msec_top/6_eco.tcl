# msec_top electrical and setup repairs on the routed database
source [file join [file dirname [info script]] .. kit.tcl]
source [file join [file dirname [info script]] .. report_common.tcl]
# The channel's back-end procedures give pin_slew to clock_pin_slew.tcl, as
# in the ECO (eco/eco_kit.tcl); the top's own are sourced after them.
source [file join [file dirname [info script]] .. msec_channel backend.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. route_repair.tcl]
source [file join [file dirname [info script]] .. routed_eco.tcl]
source [file join [file dirname [info script]] clock_pin_slew.tcl]
set build $::env(BUILD)

add_top_scenes {FF TT}
read_db $::env(DATABASE)
design_settings
check_channel_abstract $::env(CHANNEL_VIEWS)/msec_channel.lef
set insertion [channel_insertion $::env(CHANNEL_VIEWS)]
file mkdir $build/reports

# Extracted timing of the routed database
define_process_corner -ext_model_index 0 X
read_sdc_extracted $::env(SDC) $::env(SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
route_unrouted_nets $build M2-M7 M5-M7 0.25

# Electrical repair
# The routed top of run 15 had 24 pins over the 320 ps slew limit at SS: long
# nets that placement had buffered with small cells, and SE pins on the scan
# enable's leaf nets, where one BUFx24 drove up to 76 of them and the edges
# reached 326 ps. Each such leaf net with more than 40 loads hands its
# farther half to a buffer of its own, and repair_design then takes the
# rest, with the scan enable's case analysis lifted as in placement.
proc scan_enable_nets {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc split_scan_enable_loads {most} {
  set splits 0
  foreach net [scan_enable_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y [$iterm getName]]
      }
    }
    if {[llength $loads] <= $most} {
      continue
    }
    set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
      -load_pins [lmap load $far {get_pins [lindex $load 3]}] \
      -location [list [microns $x] [microns $y]] -buffer_name scan_enable_split_ -net_name scan_enable_split_net_
    incr splits
  }
  utl::info FLW 96 "$splits scan enable nets split"
}

#
# Register clock pins over 55 ps at TT on the extracted routes are repaired
# here as in the ECO (clock_pin_slew.tcl). The tree stage repairs them only
# on the placement estimate: run 22's routed top read 59.7 ps at TT after its
# route, 9 pins over 55, all on one leaf of u_credit_counters, and signed off
# at 59.69 against the limit of 60 (runs/22).
set electrical_repair {0 0 0 0 ""}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
    || [llength [slow_register_clock_pins 55.0]]} {
  set electrical_repair [repair_routed $build M2-M7 M5-M7 0.25 electrical {
    repair_clock_pin_slew 55.0 clock_repeater
    unset_case_analysis [get_ports scan_en]
    split_scan_enable_loads 40
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup by sizing and buffering
# Paths that still violate get repair_timing and the changed nets are
# routed again. Note that the nets that the electrical repair routed again
# are timed here without parasitics until the final stage extracts them.
set setup_repair {0 0 0 0 ""}
if {[sta::worst_slack_cmd max] < 0} {
  set setup_repair [repair_routed $build M2-M7 M5-M7 0.25 setup {
    repair_timing -setup -setup_margin 5 -skip_gate_cloning -verbose
  }]
}
report_worst_slack -max -digits 1

# Database and extraction
# The final stage reads both in a session of its own: extraction rewrites
# the wires and drops the router's patches, after which an incremental
# route in the same session found 1.5 million violations in a trial, and a
# hold repair without it read the rerouted nets with no parasitics.
write_db $build/6_eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
set stream [open $build/reports/6_eco.txt w]
foreach {label result} [list electrical $electrical_repair setup $setup_repair] {
  lassign $result added resized moved rerouted violations
  puts $stream [format "%-24s %s" "$label repair" "$added added, $resized resized, $moved moved, $rerouted nets routed again"]
  if {$violations ne ""} {
    puts $stream [format "%-24s %s" "violations after it" $violations]
  }
}
lassign $::clock_slew_repair slow repeaters moved left
puts $stream [format "%-24s %s" "  clock pin slew" "$slow register clock pins over 55 ps at TT: $repeaters leaf nets split, $moved pins moved to repeaters, $left left on estimates"]
close $stream
