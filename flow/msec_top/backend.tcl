# Corners, channel clocks and reports shared by the msec_top back-end stages

# Slow and fast scenes
# As in the channel, kit.tcl reads the SS corner and the other corners join
# as scenes of their own. Each scene also takes the channel's timing view of
# its own corner, which carries that corner's insertion delay and arcs.
# The FF view of the RVT SIMPLE cells has arcs that the SS view lacks
# (STA-1111); they are exact only in a session of FF alone.
suppress_message STA 1111
proc add_top_scenes {corners} {
  set slow_files {}
  foreach library [get_libs *] {
    lappend slow_files [get_property $library filename]
  }
  set scenes [list ss $slow_files]
  foreach corner $corners {
    set lower [string tolower $corner]
    set files {}
    foreach file $slow_files {
      set other [string map [list _SS_ _${corner}_ msec_channel_ss.lib msec_channel_${lower}.lib] $file]
      if {$other ne $file} {
        read_liberty $other
      }
      lappend files $other
    }
    lappend scenes $lower $files
  }
  foreach {name files} $scenes {
    define_scene $name -liberty $files
  }
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Channel abstract against the database
# The top was placed on the channel's placed abstract. The stage stops if the
# abstract that it is given now has another size or moved pins, since the
# database would then route to pins that the channel no longer has.
proc check_channel_abstract {lef_file} {
  set lef_width ""
  set lef_pins {}
  set pin ""
  set stream [open $lef_file]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        lassign $words -> lef_width -> lef_height
      }
      PIN {
        set pin [string map {\\ {}} [lindex $words 1]]
      }
      END {
        if {$pin ne "" && [string map {\\ {}} [lindex $words 1]] eq $pin} {
          set pin ""
        }
      }
      RECT {
        if {$pin eq ""} {
          continue
        }
        lassign $words -> x0 y0 x1 y1
        if {[dict exists $lef_pins $pin]} {
          lassign [dict get $lef_pins $pin] a b c d
          set x0 [expr {min($a, $x0)}]
          set y0 [expr {min($b, $y0)}]
          set x1 [expr {max($c, $x1)}]
          set y1 [expr {max($d, $y1)}]
        }
        dict set lef_pins $pin [list $x0 $y0 $x1 $y1]
      }
    }
  }
  close $stream
  if {$lef_width eq ""} {
    utl::error FLW 70 "$lef_file has no SIZE"
  }

  set master [[ord::get_db] findMaster msec_channel]
  if {$master eq "NULL"} {
    utl::error FLW 71 "the database has no msec_channel master"
  }
  set mismatches {}
  if {abs([microns [$master getWidth]] - $lef_width) > 0.001 || abs([microns [$master getHeight]] - $lef_height) > 0.001} {
    lappend mismatches "size [microns [$master getWidth]] x [microns [$master getHeight]] um, abstract $lef_width x $lef_height um"
  }
  set db_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr db_pins
    set name [string map {\\ {}} [$mterm getName]]
    if {![dict exists $lef_pins $name]} {
      lappend mismatches "pin $name is not in the abstract"
      continue
    }
    set box [$mterm getBBox]
    set db_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach a $db_box b [dict get $lef_pins $name] {
      if {$b eq "" || abs($a - $b) > 0.001} {
        lappend mismatches "pin $name at {$db_box}, abstract {[dict get $lef_pins $name]}"
        break
      }
    }
  }
  set lef_signal_pins [llength [lsearch -all -inline -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]]
  if {$lef_signal_pins != $db_pins} {
    lappend mismatches "$db_pins signal pins in the database, $lef_signal_pins in the abstract"
  }
  if {[llength $mismatches]} {
    foreach line [lrange $mismatches 0 9] {
      puts "  $line"
    }
    utl::error FLW 72 "$lef_file differs from the placed channel in [llength $mismatches] places"
  }
  utl::info FLW 73 "$lef_file matches the placed channel: $lef_width x $lef_height um, $db_pins signal pins"
}

# Channel insertion delay of each scene
# The channel's timing view gives the clock pin a minimum and a maximum
# clock tree path, the earliest and latest register. Their midpoint stands
# for the channel's mean register latency, which its port budgets count
# from; on the routed channel it came out 5 ps above the measured mean at
# every corner.
proc channel_insertion {views} {
  set found {}
  foreach scene [sta::scenes] {
    set file $views/msec_channel_$scene.lib
    set stream [open $file]
    set in_pin 0
    set side ""
    set paths {}
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]*)"?\)} $line -> name]} {
        set in_pin [expr {$name eq "core_clk"}]
        continue
      }
      if {!$in_pin} {
        continue
      }
      regexp {timing_type : (min|max)_clock_tree_path;} $line -> side
      if {$side ne "" && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
        dict set paths $side $value
        set side ""
      }
    }
    close $stream
    foreach side {min max} {
      if {![dict exists $paths $side]} {
        utl::error FLW 75 "$file gives core_clk no ${side}_clock_tree_path"
      }
    }
    # A view written with ideal clocks has no tree, and its minimum path is 0.
    if {[dict get $paths min] <= 0} {
      utl::error FLW 76 "$file has no clock tree (min_clock_tree_path [dict get $paths min] ps): the top needs the routed channel's views"
    }
    dict set found $scene [expr {([dict get $paths min] + [dict get $paths max]) / 2 * 1e-12}]
  }
  return $found
}

# Mean clock arrival at the top's own registers, by scene
proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 77 "$clock reaches no register with a propagated clock"
  }
  return $means
}

# Arrival at each channel's clock pin against the top's register mean
# For each channel and scene: the pin's arrival and its error, the channel's
# mean register latency minus the top's (positive when the channel is late).
proc channel_clock_offsets {insertion} {
  set means [register_mean core_clk]
  set found {}
  foreach pin [get_pins u_channel_*/core_clk] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    dict for {scene time} $arrival {
      dict set found [get_full_name [get_cells -of_objects $pin]] $scene \
        [list $time [expr {$time + [dict get $insertion $scene] - [dict get $means $scene]}]]
    }
  }
  return $found
}

# Channel pin padding
# A channel whose pin leads the top's register mean by more than half a
# stage at SS gets BUFx4 stages at its pin, each measured as it goes in
# (about 25 ps), inside the spine's rows 5 um from the pin. Returns the
# number of stages.
proc pad_channel_clocks {insertion parasitics} {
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
      if {$channel_stages >= 12} {
        utl::error FLW 89 "$channel still leads by [picoseconds [expr {-$error}]] ps after $channel_stages padding stages"
      }
      incr channel_stages
      set name channel_clock_padding_[incr ::channel_padding_stages]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
        -location [list [microns $x] $inside] -buffer_name $name -net_name ${name}_net
      incr stages
      estimate_parasitics $parasitics
      set previous $error
      set error [lindex [dict get [channel_clock_offsets $insertion] $channel ss] 1]
      set stage_delay [expr {$error - $previous}]
    }
  }
  return $stages
}

# Input pins of the clock networks, from the ports through buffers and gates
proc clock_network_pins {{roots {core_clk reg_clk}}} {
  set found {}
  set nets [get_nets $roots]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          continue
        }
        lappend found $pin
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|CKINV|ICG|HB)} [get_property $cell ref_name]]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set load_net [get_nets -quiet -of_objects $output]
            if {$load_net ne "" && $load_net ne "NULL"} {
              lappend next $load_net
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Clock tree pins slower than a limit in ps at one scene
proc slow_clock_pins {scene limit {skip {}}} {
  set scenes [list [sta::find_scene $scene]]
  set found {}
  foreach pin [clock_network_pins] {
    if {$pin in $skip} {
      continue
    }
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
      }
    }
    if {$slew > $limit} {
      lappend found $pin
    }
  }
  return $found
}

# Clock subtree levelling, bottom up
# Returns the sum and count of the SS latencies of the registers below a
# tree pin (a register's clock pin, or the input of a buffer or gate), with
# the stages that it inserted. Below each tree cell, a child subtree that is
# early against the latest child by more than half a stage gets that many
# BUFx4 in front of it. Registers on a leaf net are compared, never delayed.
proc level_clock_subtree {pin latencies stage} {
  if {[dict exists $latencies $pin]} {
    return [list [dict get $latencies $pin] 1 0]
  }
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(BUF|INV|CKINV|ICG)} [get_property $cell ref_name]]} {
    return {0 0 0}
  }
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {$net eq ""} {
    return {0 0 0}
  }
  set children {}
  set inserted 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [level_clock_subtree $load $latencies $stage] sum count stages
    incr inserted $stages
    if {$count} {
      lappend children [list $load $sum $count]
    }
  }
  if {![llength $children]} {
    return {0 0 0}
  }
  set latest [tcl::mathfunc::max {*}[lmap child $children {expr {[lindex $child 1] / [lindex $child 2]}}]]
  set total 0.0
  set registers 0
  foreach child $children {
    lassign $child load sum count
    set delay 0
    if {![dict exists $latencies $load]} {
      set delay [expr {round(($latest - $sum / $count) / $stage)}]
    }
    for {set index 0} {$index < $delay} {incr index} {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set name clock_level_[incr ::clock_level_stages]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    }
    incr inserted $delay
    set total [expr {$total + $sum + $delay * $stage * $count}]
    incr registers $count
  }
  return [list $total $registers $inserted]
}

# Slack, clock trees and clock slew at each scene
proc report_top_stage {stream title insertion} {
  puts $stream $title
  puts $stream ""
  puts $stream [format "%-6s %12s %12s %12s %12s" scene "setup ps" "TNS ps" "hold ps" "hold TNS ps"]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $stream [format "%-6s %12s %12s %12s %12s" $name \
      [picoseconds [sta::worst_slack_scene $scene max]] \
      [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] \
      [picoseconds [sta::worst_slack_scene $scene min]] \
      [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $stream ""

  # Path groups against their margins
  # Every top path is a spine hop or feeds one, so all keep 25 ps. Paths into
  # and out of the channels are timed against the channel's view.
  set channels [get_cells -filter "ref_name == msec_channel" *]
  group_path -name spine_inputs -from [all_inputs]
  group_path -name spine_outputs -to [all_outputs]
  group_path -name register_port -through [get_cells {u_csr_port.* u_csr_regs.*}]
  group_path -name into_channels -to $channels
  group_path -name out_of_channels -from $channels
  report_groups $stream {
    spine_inputs 25 spine_outputs 25 register_port 25 into_channels 25 out_of_channels 25
    reg_clk 25 core_clk 25
  }
  puts $stream ""

  # Clock latency of the top's registers
  # Latencies are midway between early and late at each register's active
  # edge, as the SDC's port budgets measure them. The port skew is the
  # farthest that a register on a port path lies from its clock's mean.
  set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set port_registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 10000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  puts $stream [format "%-8s %-6s %9s %9s %9s %9s %10s %9s" clock scene "min ps" "mean ps" "max ps" "skew ps" "port skew" registers]
  foreach clock {core_clk reg_clk} {
    set latencies [dict get $all_latencies $clock]
    foreach name [sta::scenes] {
      set times {}
      dict for {pin corners} $latencies {
        lappend times [dict get $corners $name]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set port_skew 0.0
      dict for {pin corners} $latencies {
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
          set port_skew [expr {max($port_skew, abs([dict get $corners $name] - $mean))}]
        }
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $stream [format "%-8s %-6s %9s %9s %9s %9s %10s %9d" $clock $name [picoseconds $low] [picoseconds $mean] \
        [picoseconds $high] [picoseconds [expr {$high - $low}]] [picoseconds $port_skew] [dict size $latencies]]
    }
  }
  puts $stream "[dict size $port_registers] registers on port paths"
  puts $stream ""

  # Channel clock pins
  # The channel's registers sit one insertion delay behind its pin; the
  # error is their mean against the top's register mean.
  set offsets [channel_clock_offsets $insertion]
  set header [format "%-12s" channel]
  foreach name [sta::scenes] {
    append header [format " %10s %9s" "$name pin" "error"]
  }
  puts $stream "$header   (ps)"
  set worst 0.0
  dict for {channel scenes} $offsets {
    set line [format "%-12s" $channel]
    foreach name [sta::scenes] {
      lassign [dict get $scenes $name] arrival error
      append line [format " %10s %9s" [picoseconds $arrival] [picoseconds $error]]
      set worst [expr {max($worst, abs($error))}]
    }
    puts $stream $line
  }
  set line [format "%-12s" "insertion"]
  foreach name [sta::scenes] {
    append line [format " %10s %9s" [picoseconds [dict get $insertion $name]] ""]
  }
  puts $stream $line
  puts $stream "worst channel error [picoseconds $worst] ps"
  puts $stream ""

  # Clock pin slew
  # Every input pin of both trees is read, the channels' clock pins too.
  # signoff holds them to 60 ps at TT.
  set tree_pins [clock_network_pins]
  puts $stream [format "%-6s %14s %8s %8s   %s" scene "worst slew ps" pins "over 60" "worst pin"]
  foreach name [sta::scenes] {
    set scene [list [sta::find_scene $name]]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins {
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 3])}]
        }
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > 60.0} {
        incr over
      }
    }
    puts $stream [format "%-6s %14.1f %8d %8d   %s" $name $worst [llength $tree_pins] $over $worst_pin]
  }
  puts $stream ""

  # Register clock pins
  # signoff's limit of 60 ps at TT binds the register clock pins, whose
  # worst the table above hides behind the roots. The ECO repairs the pins
  # over 55 ps, and after its last route no stage reads them again, so
  # every stage writes them here (runs/22).
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend register_pins $pin
    }
  }
  puts $stream [format "%-6s %14s %8s %8s %8s   %s" scene "worst slew ps" pins "over 55" "over 60" "worst register clock pin"]
  foreach name [sta::scenes] {
    set worst 0.0
    set worst_pin ""
    set over_55 0
    set over_60 0
    foreach pin $register_pins {
      set slew 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $name]] max 0 3])}]
        }
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      incr over_55 [expr {$slew > 55.0}]
      incr over_60 [expr {$slew > 60.0}]
    }
    puts $stream [format "%-6s %14.1f %8d %8d %8d   %s" $name $worst [llength $register_pins] $over_55 $over_60 $worst_pin]
  }
  puts $stream ""
}
