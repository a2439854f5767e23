# msec_channel repairs on the routed database, fill and the final database
source [file join [file dirname [info script]] .. kit.tcl]
source [file join [file dirname [info script]] .. report_common.tcl]
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. route_repair.tcl]
source [file join [file dirname [info script]] .. routed_eco.tcl]
set build $::env(BUILD)

add_scenes {FF TT}
read_db $::env(DATABASE)
design_settings
file mkdir $build/reports
set block [ord::get_db_block]

# Extracted timing of the routed database
# Detailed routing moved slack from the global-route estimate by up to 8 ps
# of setup and 22 ps of hold (runs 12 and 13), mostly through the clock
# wires. The last misses are mended here on the route stage's extraction.
read_sdc_extracted $::env(SDC) $::env(SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
route_unrouted_nets $build M2-M6 M4-M6 0.25

# Setup by Vt swaps
# Paths under 5 ps of setup take LVT cells where hold keeps 8 ps. A swap
# keeps the cell's size, pins and wires.
set setup_swaps [vt_swap max 5 8]
utl::info FLW 70 "$setup_swaps cells swapped to LVT for setup"

# Setup by sizing and buffering
# A path that the swaps leave under 0 ps gets repair_timing, and its changed
# nets are routed again, as in the top's 6_eco. Run 25's route left one
# endpoint at -6.9 ps after the swaps, a round-key stall into MixColumns
# whose cells were all LVT already.
set setup_repair {0 0 0 0 ""}
if {[sta::worst_slack_cmd max] < 0} {
  set setup_repair [repair_routed $build M2-M6 M4-M6 0.25 setup {
    repair_timing -setup -setup_margin 5 -skip_gate_cloning -verbose
  }]
  report_worst_slack -max -digits 1
}
lassign $setup_repair added resized moved rerouted
utl::info FLW 189 "setup repair: $added cells added, $resized resized, $moved moved, $rerouted nets routed again"

# Hold buffers
lassign [buffer_hold_endpoints $build M2-M6 M4-M6 0.25] hold_buffers rerouted route_violations

# Antennas
# The ASAP7 technology LEF carries no antenna rules, so the check passes by
# construction; it is run so that a later kit with rules is caught.
check_antennas -report_file $build/reports/6_antennas.txt
set antennas [ant::antenna_violation_count]

# Cells and utilization, before fill
set stream [open $build/reports/6_route_cells.txt w]
report_utilization $stream
report_cells $stream
close $stream

# Fill
# Plain fillers only: decaps carry M1 shapes, which after routing can come
# too close to the wires. Each gap takes the Vt flavour of its neighbours,
# so both flavours in the design are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# Every row filled
# The cells standing on each row height must add up to the rows' length
# there, so that no gap is left for the deck to find.
set block [ord::get_db_block]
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
  utl::error FLW 64 "$unfilled of [dict size $row_length] row heights are not filled"
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extracted timing
# The database and DEF are written first, since extraction drops the
# router's patches. One SPEF serves every scene, because the kit has one set
# of extraction rules, but each scene reads it for itself.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $build/6_final.spef
}

set stream [open $build/reports/6_route_timing.txt w]
report_stage $stream "msec_channel routed, functional mode, extracted parasitics"
set counts [open $build/reports/6_route_counts.txt]
puts -nonewline $stream [read $counts]
close $counts
if {$route_violations ne ""} {
  puts $stream "violations after repair   $route_violations"
}
puts $stream "Vt swaps for setup        $setup_swaps"
puts $stream "hold buffers              $hold_buffers"
puts $stream "antenna violations        $antennas"
puts $stream "rows not filled           $unfilled"
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/6_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  >> $build/reports/6_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_route_electrical.txt
