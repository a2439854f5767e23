# Scan chain entry flops
# A scan input port's net runs 240 to 440 um from the south edge's centre to
# a channel's scan input, whose view asks for most of a period behind the
# channel's hold delays: one period from the registers' mean clock arrival
# left -72 ps after the tree (run 07). The stitched chain's flop nearest the
# channel's pin leaves its place in the chain and takes the port's data
# first, so the port has a full period to a top flop and the hop into the
# channel is short. scan_entries holds {port channel_pin head_pin} for each
# chain, the head pin being the one that the stitching started from.
proc pin_iterm {name} {
  lassign [split $name /] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 25 "scan entry pin $name not found"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [escaped $pin_name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 25 "scan entry pin $name not found"
  }
  return $iterm
}

proc scan_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

set report {}
foreach entry $scan_entries {
  lassign $entry port channel_pin head_pin

  # Chain order from the head pin's net, one scan input on each net
  set order {}
  set net [[pin_iterm $head_pin] getNet]
  while 1 {
    set loads [scan_load $net]
    if {[llength $loads] != 1} {
      break
    }
    set flop [[lindex $loads 0] getInst]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $order] < 3} {
    utl::error FLW 26 "the chain from $head_pin holds [llength $order] flops"
  }

  # Nearest flop to the channel's pin, neither the chain's last flop nor a
  # synchronizer's first stage
  set channel_iterm [pin_iterm $channel_pin]
  lassign [$channel_iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach flop [lrange $order 0 end-1] {
    if {[string match *stage1_q* [$flop getName]]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $flop]
    }
  }
  set flop [lindex $best 1]

  # Out of the chain: its successor takes its predecessor's net
  set input_net [[$flop findITerm SI] getNet]
  set output_net [[$flop findITerm QN] getNet]
  set successor [lindex [scan_load $output_net] 0]
  $successor disconnect
  $successor connect $input_net

  # In at the channel's entry
  set port_net [$channel_iterm getNet]
  $channel_iterm disconnect
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $port_net
  $channel_iterm connect $output_net
  lappend report [format "%-12s -> %s -> %s, %.1f um from the pin" $port [$flop getName] $channel_pin \
    [expr {[lindex $best 0] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
foreach line $report {
  utl::report $line
}
