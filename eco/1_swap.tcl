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
lassign [swap_banned_cells $block] swapped swap_pairs

# Legalization
# An x2 flop is one site wider than its x1 cell. The swapped flops and the
# cells that they now overlap may move; every other cell is locked.
lassign [legalize_swaps $block $swapped] neighbours moved swapped_moved

# Wires of the changed pins
# The x2 flops draw D, SI, CLK and QN differently from the x1 cells (SE is
# the same), so those nets are routed again (changed_pin_nets).
lassign [changed_pin_nets $frozen_cells $swapped $moved] touched changed_pins
set destroyed [destroy_wires [dict keys $touched]]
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
