# msec_top kit-update ECO: swaps and legalization on the frozen routed top
#   FROZEN=... BUILD=... SDC=... CHANNEL_VIEWS=... (FLOW_HOME at the ECO's kit tree)
source [file join [file dirname [info script]] eco_kit.tcl]
source $flow/msec_top/backend.tcl
set frozen $::env(FROZEN)

read_db $frozen
set block [ord::get_db_block]
check_channel_abstract $::env(CHANNEL_VIEWS)/msec_channel.lef
set frozen_cells [placed_cells $block]

# Swaps
# Fill comes out first, to leave the wider flops room. A swap keeps the
# instance's name, place and orientation.
remove_fillers
lassign [swap_banned_cells $block] swapped swap_pairs

# Legalization
# The swapped flops and the cells that they now overlap may move; every
# other cell is locked.
lassign [legalize_swaps $block $swapped] neighbours moved swapped_moved

# Wires of the changed pins
# The x2 flops draw D, SI, CLK and QN differently from the x1 cells
# (changed_pin_nets).
lassign [changed_pin_nets $frozen_cells $swapped $moved] touched pins_changed
set pin_nets [dict size $touched]

# Kept wires over the new cells
# The channel's ECO kept every other wire, and its first detailed-routing
# pass stopped at 1.7 million markers, on kept wires beside the swapped
# flops and the moved cells (run 14). Here a net also loses its wire where
# it has an M1 or M2 shape, or a V1 via, inside the box of a swapped or
# moved cell, since such a wire stands where the new pins need access.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set boxes [dict create]
foreach inst [lsort -unique [concat $swapped $moved]] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend boxes $x,$y $rect
    }
  }
}
proc over_new_cell {x0 y0 x1 y1} {
  for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
    for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
      if {![dict exists $::boxes $x,$y]} {
        continue
      }
      foreach rect [dict get $::boxes $x,$y] {
        lassign $rect left bottom right top
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
          return 1
        }
      }
    }
  }
  return 0
}
set crossing 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched $net]} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$shape getVia] getBottomLayer]}]
        set layer [$bottom getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2} && [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set touched $net 1
    incr crossing
  }
}

set destroyed [destroy_wires [dict keys $touched]]
utl::info FLW 122 "$destroyed of [llength [$block getNets]] nets lose their wires: $pin_nets on changed or moved pins, $crossing over new cells"

write_db $build/1_swap.odb

# Report
set stream [open $build/reports/1_swap.txt w]
puts $stream "msec_top kit-update ECO, swaps on $frozen"
puts $stream ""
puts $stream "Swaps: [llength $swapped]"
dict for {pair count} $swap_pairs {
  puts $stream [format "  %-48s %6d" $pair $count]
}
puts $stream ""
puts $stream [format "%-44s %8d" "instances without fill (frozen)" [dict size $frozen_cells]]
puts $stream [format "%-44s %8d" "cells overlapped by the swaps" [llength $neighbours]]
puts $stream [format "%-44s %8d" "moved by legalization" [llength $moved]]
puts $stream [format "%-44s %8d" "  of them swapped flops" $swapped_moved]
puts $stream [format "%-44s %8d" "nets on changed or moved pins" $pin_nets]
puts $stream [format "%-44s %8d" "nets with M1 or M2 wire over a new cell" $crossing]
puts $stream [format "%-44s %8d" "nets to route again" $destroyed]
puts $stream "Pins whose shapes differ on the swapped flops:"
dict for {pin count} $pins_changed {
  puts $stream [format "  %-10s %8d" $pin $count]
}
close $stream
