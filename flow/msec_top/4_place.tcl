# msec_top placement
source [file join [file dirname [info script]] .. kit.tcl]
set build $::env(BUILD)
set flow [file normalize [file join [file dirname [info script]] ..]]

read_db $build/3_pdn.odb
design_settings

# Scan flops
# They are swapped in before global placement, so that the placer sees their
# real width and the timing-driven passes their timing.
source $flow/scan_swap.tcl
global_connect

read_sdc $::env(SDC)

# One tie cell per constant load
repair_tie_fanout -separation 1.0 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1.0 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]
global_connect

# Edge registers
# Each ingress input register, and the ing_ready and ing_pause registers,
# stand beside their west pins, and the credit return registers beside their
# east pins, held through global placement and freed again for
# legalization. Left to the placer, ing_ready stood with the skid buffer's
# count at the spine's centre, and its 445 um to the pin missed the output
# budget by 11 ps after the tree (run 13), and the credit return registers
# stood 300 to 590 um from their pins and missed the input budget by 18.5 ps
# (run 15). The egress output registers
# stay free: held at the east pins, they put the whole 800 um from channel 4
# into the merge's cycle, which then missed by 112 ps after repair, while the
# port budget takes the 300 um that the placer leaves them.
proc input_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

# The register that drives an output port, through buffers and inverters
proc output_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_registers {}
foreach {pattern side} {ing_* west crd_* east} {
  if {$side eq "west"} {
    set edge_x [expr {[$core xMin] + [$block getDbUnitsPerMicron]}]
  } else {
    set edge_x [expr {[$core xMax] - [$block getDbUnitsPerMicron]}]
  }
  set row_ys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $edge_x && [$box xMax] >= $edge_x} {
      lappend row_ys [$box yMin]
    }
  }
  array unset row_fill
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set inst [input_register $bterm]
    } else {
      set inst [output_register $bterm]
    }
    if {$inst eq "" || $inst in $edge_registers} {
      utl::error FLW 60 "no register of its own behind port [$bterm getName]"
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [lindex [lsort -integer -command [list apply {{pin_y a b} {
      expr {abs($a - $pin_y) - abs($b - $pin_y)}
    }} $pin_y] $row_ys] 0]
    set fill [expr {[info exists row_fill($row)] ? $row_fill($row) : 0}]
    set width [[$inst getMaster] getWidth]
    set row_fill($row) [expr {$fill + $width}]
    if {$side eq "west"} {
      $inst setLocation [expr {$edge_x + $fill}] $row
    } else {
      $inst setLocation [expr {$edge_x - $fill - $width}] $row
    }
    $inst setPlacementStatus FIRM
    lappend edge_registers $inst
    incr count
  }
  utl::info FLW 61 "$count $pattern registers held at the $side edge"
}

# Spine registers held in place
# Each group is laid out in the spine rows nearest the spine's middle, between
# two x bounds, one cell's width apart, and held through global placement;
# legalization frees them again.
set dbu [$block getDbUnitsPerMicron]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spine_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $spine_rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set middle_y [lindex $row_ys [expr {[llength $row_ys] / 2}]]
set row_ys [lsort -integer -command [list apply {{middle a b} {
  expr {abs($a - $middle) - abs($b - $middle)}
}} $middle_y] $row_ys]

proc spine_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match SDFH* $master] || [string match ICG* $master])
        && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 64 "no register matches $pattern"
  }
  return [lsort -dictionary $found]
}

# Ingress registers in data bit order: bit b of each skid entry (entry bit
# b + 16, behind the port, association, last and byte fields) beside bus
# register in_data[b], then the rest by name
proc by_data_bit {insts} {
  set keyed {}
  foreach inst $insts {
    set name [string map {\\ {}} [$inst getName]]
    set bit 100000
    if {[regexp {\.entry_q\[(\d+)\]} $name -> index] && $index >= 16} {
      set bit [expr {$index - 16}]
    } elseif {[regexp {\.in_data\[(\d+)\]} $name -> index]} {
      set bit $index
    }
    lappend keyed [list $bit $name $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $entry 2}]
}

proc hold_in_rows {insts x0 x1 label {row_step 1} {row_order ""}} {
  if {$row_order eq ""} {
    set row_order $::row_ys
  }
  set rows {}
  foreach y $row_order {
    if {abs(round(double($y - $::middle_y) / $::row_height)) % $row_step == 0} {
      lappend rows $y
    }
  }
  set row_index 0
  set x $x0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$row_index >= [llength $rows]} {
        utl::error FLW 62 "the spine rows between [expr {$x0 / $::dbu}] and [expr {$x1 / $::dbu}] um hold too few of [llength $insts] $label registers"
      }
      set y [lindex $rows $row_index]
      set fits [expr {$x + $width <= $x1}]
      set covered 0
      foreach span [dict get $::spine_rows $y] {
        if {[lindex $span 0] <= $x && [lindex $span 1] >= $x + $width} {
          set covered 1
        }
      }
      if {$fits && $covered} {
        break
      }
      if {!$fits} {
        incr row_index
        set x $x0
      } else {
        set x [expr {$x + $::dbu / 10}]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::held_registers $inst
    set x [expr {$x + 2 * $width}]
  }
  utl::info FLW 63 "[llength $insts] $label registers held in [expr {$row_index + 1}] rows between [format %.1f [expr {$x0 / double($::dbu)}]] and [format %.1f [expr {$x1 / double($::dbu)}]] um"
}
set held_registers $edge_registers

# The x span of a channel's pins that match a pattern
proc pin_span {channel pattern} {
  set x0 ""
  set x1 ""
  foreach iterm [[[ord::get_db_block] findInst u_channel_$channel] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
      set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
    }
  }
  if {$x0 eq ""} {
    utl::error FLW 65 "u_channel_$channel has no $pattern pins"
  }
  return [list $x0 $x1]
}

# Ingress bus and skid buffer
# One register per bus bit drives all eight channels. Its net spans the
# spine wherever the driver stands, so the placer pulled the registers to
# their inputs at the west end (x = 20 to 55 um), and the bus then took 600
# ps to the east channels (-100 ps at sign-off, run 07). They stand
# within 430 um of the farthest channel pins at either end.
# The skid buffer's entries and their read select stand with them (its select
# drove 128 bits across 420 um in run 10, -45.5 ps), so the only long wire
# left is the plain hop from the west edge registers into the entries. Laid
# out by name, entry after entry, the 836 registers left four to seven
# gcells of horizontal overflow at the block's middle (run 13), since each
# bit's mux gathered its four entries from four places across the block.
# They are laid out bit by bit instead, each bit's entries and bus register
# side by side, in every other row.
# At the spine's centre the block stood beside the key expansion and the
# register file, and global route found no room for the wires crossing both
# (run 13). It ends 8 um west of pair 1's round-key stage instead, about
# 300 um from the west pins and no farther from the last channel's bus pins
# than before.
set block_east [expr {[lindex [pin_span 1 rk_*] 0] - 8 * $dbu}]
hold_in_rows [by_data_bit [spine_cells {^u_ingress_dist\.(in_|g_entry\[\d\]\.(entry_q|u_entry_gate)|read_select_q|write_select_q|count_q|ready_copy_q|pause_copy_q)}]] \
  [expr {$block_east - 40 * $dbu}] $block_east "ingress bus and skid buffer" 2

# Channel pair stages
# Round-key and register writes reach each pair of facing channels through a
# register stage of its own, and the pair's answers return through it. Each
# stage stands under the pins that it serves, the round-key group under the
# channels' rk_* pins and the register group under their cfg_* pins.
for {set pair 0} {$pair < 4} {incr pair} {
  foreach {group pins} {rk rk_* cfg cfg_*} {
    lassign [pin_span $pair $pins] x0 x1
    hold_in_rows [spine_cells "^g_pair\\\[$pair\\\]\\.(${group}_|u_${group}_gate)"] $x0 $x1 "pair $pair $group"
  }
}

# Egress pin registers
# Each channel's registered out_* bus (data, port, last, bytes and valid)
# stands under the channel's out_* pins, in the spine rows nearest that
# channel. Left free in run 13, the placer pulled the west channels' registers
# towards the east edge, and 353 egress nets crossed the spine's centre where
# one bus of 139 is needed. The merge ORs each facing pair and then the pairs
# from west to east, so from these registers each bit runs east once.
proc egress_registers {channel} {
  set found {}
  foreach iterm [[[ord::get_db_block] findInst u_channel_$channel] getITerms] {
    if {![regexp {^out_(data|port|last|bytes|valid)} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq [$iterm getInst]} {
        continue
      }
      # valid_q's synchronous reset puts a gate ahead of it
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        set gated [lsearch -all -inline -not [lmap next [$output getITerms] {$next getInst}] $inst]
        if {[llength $gated] != 1} {
          continue
        }
        set inst [lindex $gated 0]
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list [[$iterm getBBox] xMin] $inst]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set rows_north [lsort -integer -decreasing $row_ys]
set rows_south [lsort -integer -increasing $row_ys]
for {set channel 0} {$channel < 8} {incr channel} {
  lassign [pin_span $channel out_*] x0 x1
  # Found by their pins, since synthesis names some valid_q registers after
  # equal partial sums
  set registers [egress_registers $channel]
  if {[llength $registers] != 137} {
    utl::error FLW 67 "[llength $registers] egress registers found for channel $channel, 137 expected"
  }
  hold_in_rows $registers $x0 $x1 "channel $channel egress" 1 \
    [expr {$channel < 4 ? $rows_north : $rows_south}]
}

# Global placement
# The spine holds few cells for its area; a density of 0.6 keeps each unit's
# cells together near the pins that it serves.
global_placement -timing_driven -routability_driven -density 0.60
global_connect
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

# Scan chains
# Chain c runs from scan_in[c] through channel c's four chains, as the RTL
# connects them, then through the top's core_clk flops nearest channel c to
# scan_out[c]: the spine's flops are cut into four columns, and each column
# into a north half for channels 0 to 3 and a south half for channels 4 to 7.
# Chain 8 takes every reg_clk flop.
set sync_first_stage *stage1_q*
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_chains [list "u_channel_$chain/scan_out\[3\]" "scan_out\[$chain\]" core_clk [expr {$chain % 4}] [expr {$chain / 4}]]
}
lappend scan_chains [list "scan_in\[8\]" "scan_out\[8\]" reg_clk 0 0]
source $flow/scan_stitch.tcl
write_db $build/4_global_place.odb

# Checks of the placed netlist
source $flow/check_stage.tcl
if {[info exists ::env(GLOBAL_ONLY)]} {
  exit
}

# Port buffers and electrical repair
# buffer_ports and repair_design both pass over scan_en, which the SDC holds
# constant. Its port gets a buffer by hand, and its case analysis is lifted
# while repair_design builds the tree to every scan enable pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_en] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
global_connect

# Legal placement
# Legalization moves the cells that global placement left outside the rows,
# such as the port buffers pulled towards the pins, so the nets that it
# stretched get a second repair.
detailed_placement
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# Setup repair
# It runs in functional mode, with scan_en held again, so that the shift paths
# take no share of the repair. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design -max_wire_length 150
repair_timing -setup -repair_tns 20 -skip_buffer_removal
global_connect
detailed_placement
check_placement -verbose

write_db $build/4_place.odb
