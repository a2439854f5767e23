# msec_top clock trees and timing repair
source [file join [file dirname [info script]] .. kit.tcl]
source [file join [file dirname [info script]] .. report_common.tcl]
source [file join [file dirname [info script]] backend.tcl]
set build $::env(BUILD)

add_top_scenes {FF TT}
read_db $::env(DATABASE)
design_settings
check_channel_abstract $::env(CHANNEL_VIEWS)/msec_channel.lef
read_sdc $::env(SDC)
set insertion [channel_insertion $::env(CHANNEL_VIEWS)]

# Clock wires
# The trunks run along the spine on M6 and cross it on M7, so the trees are
# built and timed with those layers' resistance, not the platform's 51 ohm/um.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# Channel clock pins off the tree
# clock_tree_synthesis reads the view's clock tree path and puts the channels
# on a macro tree that leads the registers' tree by the latest register's
# latency, through a chain of delay buffers (a trial led by the maximum, 376
# ps at SS, against a mean of 328). The pins come off core_clk here, and
# each channel gets a branch of its own once the register tree is built.
set block [ord::get_db_block]
set channel_iterms {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend channel_iterms $iterm
    $iterm disconnect
  }
}
if {[llength $channel_iterms] != 8} {
  utl::error FLW 80 "expected eight channel clock pins on core_clk, found [llength $channel_iterms]"
}

# Register trees of core_clk and reg_clk
# LVT buffers keep the insertion delay down. The tree gets no non-default
# rule, because repair_timing stops on one (ODB-0445).
clock_tree_synthesis \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Leaf clusters
# In the spine's thin rows the sink clustering leaves outliers: 43 of 114
# leaf nets spanned over 60 um in a trial, one register 170 um from the rest
# of its cluster, with 200 ps of slew. A register more than 25 um from its
# leaf buffer moves to the nearest leaf buffer of the register tree, if that
# one is at most half as far and drives 35 loads or fewer.
set leaf_drivers {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_core_clk_regs$} [$net getName]]} {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    lappend leaf_drivers [list $net $x $y]
  }
}
set moved 0
foreach entry $leaf_drivers {
  lassign $entry net x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set own [expr {abs($x - $x0) + abs($y - $y0)}]
    if {[microns $own] <= 25} {
      continue
    }
    set best $net
    set best_distance $own
    foreach other $leaf_drivers {
      lassign $other other_net x1 y1
      set distance [expr {abs($x - $x1) + abs($y - $y1)}]
      if {$distance < $best_distance && [llength [$other_net getITerms]] <= 36} {
        set best $other_net
        set best_distance $distance
      }
    }
    if {$best_distance <= $own / 2} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
utl::info FLW 79 "$moved registers moved to a nearer leaf buffer"

# Leaf buffers among their registers
# The tree builder can leave a leaf buffer at the edge of its cluster. In
# run 15 one stood 20 um east of 24 egress pin registers packed at a
# channel's edge. The router gives leaf nets the signal layers, and took that
# one on M2 and M3, so the registers saw 67.7 ps of slew at TT where the
# estimate read 37.5. Each leaf buffer of a tree therefore moves to the
# median of its registers when that lies more than 5 um away, and the
# tree's dummy loads beside it move along. Legalization follows below.
set centred 0
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_} [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set xs {}
  set ys {}
  set companions {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
      set output_net "NULL"
      foreach other [$load getITerms] {
        if {[$other isOutputSignal]} {
          set output_net [$other getNet]
        }
      }
      if {$output_net eq "NULL"} {
        lappend companions $load
      }
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set median_x [lindex [lsort -integer $xs] $middle]
  set median_y [lindex [lsort -integer $ys] $middle]
  lassign [$driver getAvgXY] found x0 y0
  set dx [expr {$median_x - $x0}]
  set dy [expr {$median_y - $y0}]
  if {[microns [expr {abs($dx) + abs($dy)}]] <= 5} {
    continue
  }
  foreach inst [concat [list $buffer] $companions] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus PLACED
  }
  incr centred
}
utl::info FLW 97 "$centred leaf buffers moved to the median of their registers"
estimate_parasitics -placement

# Root buffer
# The pin is at the south edge in the centre gap, which has no rows, so the
# first buffer stands at the spine's south edge above it. The channels and
# the register tree branch there.
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach iterm $channel_iterms {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_bottom [microns $south_top]
set spine_top [microns $north_bottom]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net core_clk \
  -location [list $root_x [expr {$spine_bottom + 6}]] \
  -buffer_name clock_root_buffer -net_name core_clk_root
set root_buffer [[lindex [[$block findNet core_clk] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
utl::info FLW 86 "root buffer [$root_buffer getName] drives [$root_net getName]"

# The register clock's pin is beside core_clk's. The tree builder put its
# root among its registers, and the port's net to it had 108 ps of slew at
# TT in a trial, so it gets a root buffer at the spine's south edge too.
set pin_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net reg_clk \
  -location [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$spine_bottom + 6}]] \
  -buffer_name reg_clock_root_buffer -net_name reg_clk_root

# Channel branches
# One trunk of BUFx16f for each column of channels, a repeater every 80 um
# along the middle of the spine, ends between the column's two clock pins.
set register_loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
foreach iterm $channel_iterms {
  $iterm connect $root_net
}
estimate_parasitics -placement
set channel_pins [lmap iterm $channel_iterms {get_pins [[$iterm getInst] getName]/core_clk}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $channel_pins \
  -location [list $root_x $spine_middle] \
  -buffer_name channel_clock_root -net_name channel_clock
set columns {}
foreach iterm $channel_iterms {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [format %.3f [microns $x]] [get_pins [[$iterm getInst] getName]/core_clk]
}
set repeaters 0
dict for {column_x pins} $columns {
  set stages [expr {max(1, int(ceil(abs($column_x - $root_x) / 80.0)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$root_x + ($column_x - $root_x) * $stage / $stages}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins \
      -location [list $x $spine_middle] \
      -buffer_name channel_clock_repeater_$repeaters -net_name channel_clock_net_$repeaters
    incr repeaters
  }
}
utl::info FLW 81 "[dict size $columns] channel clock trunks, $repeaters repeaters"

# Legal tree
# The tree builder puts long-wire buffers on the pin's net into the centre
# gap, which has no rows; in a trial, legalizing them after the repair moved
# the register mean by 23 ps. Every step below measures a legal tree.
detailed_placement

# Clock slew
# signoff allows 60 ps at TT. In a trial held to 50 ps at TT here, long
# nets came out of routing up to 79 ps, so every tree pin is held to 45 ps.
# The drivers of slower pins become BUFx24. A net that still has a slow load
# then drives only repeaters, one for each group of its loads no wider than
# 40 um and no more than 16 strong, halfway from the driver, so that all its
# loads gain the same stage. Each pass finds every slow net before it
# inserts any. The roots' inputs are left alone, because the ports' driving
# cell sets their slew, and so is the root buffer's net, where the register
# tree's delay goes in below.
estimate_parasitics -placement
set root_pin [get_pins [$root_buffer getName]/A]
foreach pin [slow_clock_pins tt 45 $root_pin] {
  set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver_pin ne "" && [string match BUF* [get_property [get_cells -of_objects $driver_pin] ref_name]]} {
    replace_cell [get_cells -of_objects $driver_pin] BUFx24_ASAP7_75t_L
  }
}
estimate_parasitics -placement
set group_width [expr {40 * [$block getDbUnitsPerMicron]}]
set repeaters 0
for {set pass 0} {$pass < 3} {incr pass} {
  set slow_nets {}
  foreach pin [slow_clock_pins tt 45 $root_pin] {
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  foreach net [dict keys $slow_nets] {
    set driver_pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver_pin eq "" || $net eq [$root_net getName]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] found x0 y0
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads [list $x $y $pin]
    }
    set groups {}
    set group {}
    foreach load [lsort -integer -index 0 $loads] {
      if {[llength $group] && ([lindex $load 0] - [lindex $group 0 0] > $group_width || [llength $group] >= 16)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    foreach group $groups {
      set x1 [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y1 [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
        -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
      incr repeaters
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 87 "$repeaters clock repeaters, [llength [slow_clock_pins tt 45 $root_pin]] tree pins still over 45 ps at TT"

# Tree levelling
# The repeaters and the leaf moves leave some branches late: in a trial the
# clock gates' registers came out 110 ps behind the free ones. The tree
# below the root buffer is levelled bottom up, with a stage of 24 ps at SS,
# and a second pass on the new latencies takes up what the estimate missed.
detailed_placement
estimate_parasitics -placement
set ::clock_level_stages 0
for {set pass 0} {$pass < 2} {incr pass} {
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set latencies $pin [dict get $corners ss]
  }
  lassign [level_clock_subtree [get_pins [$root_buffer getName]/A] $latencies 24e-12] sum count stages
  utl::info FLW 88 "levelling pass $pass: $stages stages over $count registers"
  detailed_placement
  estimate_parasitics -placement
}

# Register tree delay and channel pin padding
# Each channel's registers must see the clock when the top's registers do,
# so its pin leads the top's register mean by the channel's insertion delay.
# The register tree is held back by BUFx12 stages at the root until the
# latest channel pin meets that at SS, and the earlier channels are padded.
# A second pass after legalization takes up what it moved.
detailed_placement
estimate_parasitics -placement

# The levelling may have put BUFx4 stages in front of a register branch at
# the root (runs/25), which leaves that branch's pin on a net of its own.
# The delay stages go in front of the first of them, so that every load
# named here is on the root net.
proc branch_top {pin} {
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![string match clock_level_* $cell]} {
      return $pin
    }
    set pin [get_pins $cell/A]
  }
}
set register_loads [get_pins [lsort -unique [lmap pin $register_loads {get_full_name [branch_top $pin]}]]]
set delays 0
set padding 0
for {set pass 0} {$pass < 2} {incr pass} {
  while 1 {
    set latest [tcl::mathfunc::max {*}[lmap {channel scenes} [channel_clock_offsets $insertion] {
      lindex [dict get $scenes ss] 1
    }]]
    if {$latest <= 0} {
      break
    }
    if {$delays >= 40} {
      utl::error FLW 82 "the register tree still trails the channels by [picoseconds $latest] ps after $delays delay stages"
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $register_loads \
      -location [list $root_x [expr {$spine_bottom + 8}]] \
      -buffer_name register_clock_delay_$delays -net_name register_clock_delay_net_$delays
    incr delays
    estimate_parasitics -placement
  }
  incr padding [pad_channel_clocks $insertion -placement]
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 83 "$delays delay stages ahead of the register tree, $padding padding stages at the channel pins"
dict for {channel scenes} [channel_clock_offsets $insertion] {
  set line "$channel"
  dict for {scene values} $scenes {
    append line "  $scene pin [picoseconds [lindex $values 0]] error [picoseconds [lindex $values 1]]"
  }
  utl::info FLW 85 $line
}

# Constraints on the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical repair
# Slew is repaired with 20% to spare: routing took 18 pins up to 377 ps
# against 320 in run 07. The case analysis on scan_en is lifted meanwhile,
# or repair_design would pass over its tree to every scan enable pin as a
# constant net.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin 25 -verbose
estimate_parasitics -placement

# Hold repair
# Shift enable is left free, so that the scan paths get hold repair at the
# functional period too. The 20 ps margin covers routing and the flat view
# of a channel, which reads hold 4 to 6 ps worse than its timing view. The
# HB delay cells, which the kit's settings bar, are freed for this step
# only. Buffers go in only where setup keeps 20 ps.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 20 -setup_margin 20 -verbose
set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_case_analysis 0 [get_ports scan_en]

# Legal placement
detailed_placement
check_placement -verbose
global_connect

write_db $build/5_cts.odb

# Report
estimate_parasitics -placement
file mkdir $build/reports
set stream [open $build/reports/5_cts_timing.txt w]
report_top_stage $stream "msec_top after clock tree and repair, functional mode, estimated parasitics" $insertion
report_cells $stream
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/5_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  >> $build/reports/5_cts_paths.txt
report_clock_skew -digits 1 > $build/reports/5_cts_skew.txt
report_cts -out_file $build/reports/5_cts_tree.txt
