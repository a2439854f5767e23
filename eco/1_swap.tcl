# msec_channel kit-update ECO: extraction of the frozen routes, swaps and legalization
source [file join [file dirname [info script]] eco_kit.tcl]
set frozen $::env(FROZEN)

read_db $frozen
set block [ord::get_db_block]
set frozen_cells [placed_cells $block]

# Extraction
# The frozen routes are extracted with the updated rules before any cell
# changes, so that the repair stage times every net on its frozen wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/1_swap.spef

# Swaps
# Fill comes out first, to leave the wider flops room. A swap keeps the
# instance's name, place and orientation.
remove_fillers
set swapped {}
set swap_pairs [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  set twin [legal_twin $master]
  set twin_master [[ord::get_db] findMaster $twin]
  set twin_cell [get_lib_cells -quiet */$twin]
  if {$twin eq "" || $twin_master eq "NULL" || $twin_cell eq "" || [get_property [lindex $twin_cell 0] dont_use]} {
    fail "[$inst getName] ($master) has no allowed equivalent"
  }
  if {![$inst swapMaster $twin_master]} {
    fail "[$inst getName]: $master could not be swapped for $twin"
  }
  lappend swapped $inst
  dict incr swap_pairs "$master -> $twin"
}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    fail "[$inst getName] is still [[$inst getMaster] getName] after the swaps"
  }
}
utl::info FLW 120 "[llength $swapped] banned instances swapped"

# Legalization
# An x2 flop is one site wider than its x1 cell. The swapped flops and the
# cells that they now overlap may move; every other cell is locked.
set neighbours [overlapping $block $swapped]
set moved [legalize_only $block [concat $swapped $neighbours]]
set swapped_set [dict create]
foreach inst $swapped {
  dict set swapped_set $inst 1
}
set swapped_moved 0
foreach inst $moved {
  incr swapped_moved [dict exists $swapped_set $inst]
}
utl::info FLW 121 "[llength $neighbours] cells overlapped by the swaps; [llength $moved] moved, $swapped_moved of them swapped flops"

# Wires of the changed pins
# A net keeps its wire only where every pin on it keeps its place and its
# shapes. The x2 flops draw D, SI, CLK and QN differently from the x1 cells
# (SE is the same), so those nets are routed again.
set changed_pins [dict create]
set touched [dict create]
foreach inst $moved {
  foreach net [signal_nets $inst] {
    dict set touched $net 1
  }
}
set shape_cache [dict create]
foreach inst $swapped {
  set name [$inst getName]
  set old_master [lindex [dict get $frozen_cells $name] 0]
  set new_master [[$inst getMaster] getName]
  if {![dict exists $shape_cache $old_master]} {
    dict set shape_cache $old_master [pin_shapes [[ord::get_db] findMaster $old_master]]
  }
  if {![dict exists $shape_cache $new_master]} {
    dict set shape_cache $new_master [pin_shapes [$inst getMaster]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict get $shape_cache $old_master $pin] ne [dict get $shape_cache $new_master $pin]} {
      dict set touched $net 1
      dict incr changed_pins $pin
    }
  }
}
set destroyed 0
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 122 "$destroyed of [llength [$block getNets]] nets lose their wires"

write_db $build/1_swap.odb

# Report
set stream [open $build/reports/1_swap.txt w]
puts $stream "msec_channel kit-update ECO, swaps on $frozen"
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
puts $stream [format "%-44s %8d" "nets to route again" $destroyed]
puts $stream "Pins whose shapes differ on the swapped flops:"
dict for {pin count} $changed_pins {
  puts $stream [format "  %-10s %8d" $pin $count]
}
close $stream
