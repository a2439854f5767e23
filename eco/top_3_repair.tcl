# msec_top kit-update ECO: electrical, setup and hold repair on the extracted routes
#   DATABASE=... SPEF=... STAGE_NAME=3_repair|4_repair BUILD=... SDC=... CHANNEL_VIEWS=...
#   (FLOW_HOME at the ECO's kit tree)
source [file join [file dirname [info script]] eco_kit.tcl]
source $flow/msec_top/backend.tcl
source $flow/route_repair.tcl
source $flow/routed_eco.tcl
source $flow/msec_top/clock_pin_slew.tcl
source [file join [file dirname [info script]] top_port_skew.tcl]
set stage [setting STAGE_NAME 3_repair]

add_top_scenes {FF TT}
read_db $::env(DATABASE)
set block [ord::get_db_block]
design_settings
foreach name [dict keys $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}
check_channel_abstract $::env(CHANNEL_VIEWS)/msec_channel.lef
set insertion [channel_insertion $::env(CHANNEL_VIEWS)]

# Parasitics and constraints
# Every net carries its extracted wire. The placement estimate is set up
# first and the SPEF read over it, so that a net that the repair changes is
# estimated again from placement. With the SPEF alone such a net kept no
# wire at all, and in the first trial the repair's +5.1 ps of setup at SS
# read -71.6 ps once extracted (runs/17). A net that a repair move touches
# and then restores keeps the estimate, which reads long routed nets short,
# so the repair runs a second time on the routes of the first. The SDC is
# read between two reads of the SPEF, as in sign-off (kit.tcl).
estimate_parasitics -placement
read_sdc_extracted $sdc $::env(SPEF)
set before [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
hoist_late_port_repeaters 45.0
lassign $::port_skew_repair late hoisted hoisted_nets
if {$hoisted} {
  estimate_parasitics -placement
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(SPEF)
  }
  foreach net $hoisted_nets {
    est::estimate_parasitic_net [get_nets $net]
  }
}
route_unrouted_nets $build M2-M7 M5-M7 0.25

# Channel clock pins
# The swaps move the top's register mean later than the channels' clock
# pins (23 ps at SS in the trial of runs/17), and a channel that then leads
# by more than half a stage gets BUFx4 stages at its pin, as in the route
# stage (pad_channel_clocks). That proc estimates every net again after each
# stage, which would drop the extracted parasitics, so here only the two
# nets beside the new stage are estimated.
proc pad_early_channels {insertion} {
  set stages 0
  foreach pin [get_pins u_channel_*/core_clk] {
    set channel [get_full_name [get_cells -of_objects $pin]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set inside [expr {[microns $y] + ([$inst getOrient] eq "MX" ? 5 : -5.3)}]
    set stage_delay 25e-12
    set error [lindex [dict get [channel_clock_offsets $insertion] $channel ss] 1]
    set channel_stages 0
    while {$error < -$stage_delay / 2} {
      if {$channel_stages >= 4} {
        fail "$channel still leads by [picoseconds [expr {-$error}]] ps after $channel_stages padding stages"
      }
      incr channel_stages
      set name eco_clock_padding_[incr ::eco_clock_padding]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
        -location [list [microns $x] $inside] -buffer_name $name -net_name ${name}_net
      set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
        }
      }
      incr stages
      set previous $error
      set error [lindex [dict get [channel_clock_offsets $insertion] $channel ss] 1]
      set stage_delay [expr {$error - $previous}]
    }
  }
  return $stages
}
set ::eco_clock_padding 0


# Repair
# Setup is repaired to 10 ps at SS and hold to 8 ps at FF. The routes of
# the changed nets cost a few ps of the estimate's setup, and the final
# stage then swaps paths under 5 ps to LVT and buffers hold under its 6 ps
# floor. Buffer removal is left out: on the long spine nets its trial moves
# swung the worst slack to -336 ps and left their nets estimated. scan_en
# is freed around repair_design and hold repair, as in the clock tree stage,
# so that the shift paths are repaired too, and the HB delay cells are
# allowed for hold only. The changed nets are routed again with every
# other wire kept (routed_eco.tcl).
set hold_buffers [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set repair [repair_routed $build M2-M7 M5-M7 0.25 $stage {
  repair_clock_pin_slew 55.0
  pad_early_channels $insertion
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -verbose
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffer_removal -verbose
  unset_dont_use $hold_buffers
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 8 -setup_margin 10 -verbose
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_buffers
}]
lassign $repair added resized moved rerouted violations
if {$violations ne "" && $violations > 0} {
  write_db $build/${stage}_failed.odb
  fail "$violations routing violations are left after the repair, see $build/reports/6_final_${stage}_drc.rpt"
}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    fail "repair placed [$inst getName] as [[$inst getMaster] getName], a banned cell"
  }
}

# Changes, for the final stage's report
# 6_final.tcl copies reports/6_eco.txt into its own report, so it takes the
# lines of every repair stage so far.
set stream [open $build/reports/$stage.txt w]
puts $stream [format "%-24s %s" "ECO $stage" "$added added, $resized resized, $moved moved, $rerouted nets routed again"]
if {$violations ne ""} {
  puts $stream [format "%-24s %s" "violations after it" $violations]
}
puts $stream [format "%-24s %s" "  clock padding" "$::eco_clock_padding stages at early channel pins"]
puts $stream [format "%-24s %s" "  port clock latency" "$late port registers over 45 ps behind the mean at SS: $hoisted repeaters moved up a stage"]
lassign $::clock_slew_repair slow repeaters moved left
puts $stream [format "%-24s %s" "  clock pin slew" "$slow register clock pins over 55 ps at TT: $repeaters leaf nets split, $moved pins moved to repeaters, $left left on estimates"]
puts $stream [format "%-24s %s" "  slack before" "setup [picoseconds [lindex $before 0]] ps, hold [picoseconds [lindex $before 1]] ps"]
close $stream
set stream [open $build/reports/6_eco.txt w]
foreach part {3_repair 4_repair} {
  if {[file exists $build/reports/$part.txt]} {
    set lines [open $build/reports/$part.txt]
    puts -nonewline $stream [read $lines]
    close $lines
  }
  if {$part eq $stage} {
    break
  }
}
close $stream

write_db $build/$stage.odb

# Extraction for the final stage, and timing after repair
# It comes after the database is written, since extraction drops the
# router's patches. Timing in this session reads wrong after the routes
# (an SS clock latency 228 ps short), so the report reads the new SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $build/$stage.spef
}
set stream [open $build/reports/${stage}_timing.txt w]
report_top_stage $stream "msec_top ECO after repair, extracted with the updated rules" $insertion
close $stream
