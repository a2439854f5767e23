# Global-route usage and capacity per gcell over the spine, as text for
# flow/congestion_picture.py
#   env DATABASE=D.odb ROWS="y0 y1" OUT=map.txt openroad -no_init -exit flow/congestion_map.tcl
#
# Capacity is the global router's own: the track count per gcell and layer
# that global_route saved in the database's gcell grid. The router saves its
# usage there too, but with the tracks that it holds back (blockages and the
# layer adjustment) counted in. Usage here is counted from the nets' route
# guides, one track for each guide that crosses a gcell edge in the layer's
# direction, and the held-back tracks are what the router's usage has on top
# of that. No router is run.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units_per_um [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 160 "$::env(DATABASE) has no gcell grid, so it was not global routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
lassign $::env(ROWS) window_y0 window_y1

# Rows of gcells in the window
set row_first [lsearch -bisect -integer $grid_y [expr {round($window_y0 * $units_per_um)}]]
set row_last [lsearch -bisect -integer $grid_y [expr {round($window_y1 * $units_per_um) - 1}]]
set row_first [expr {max($row_first, 0)}]

# Layers that the router gave tracks
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  for {set column 0} {$column < $columns} {incr column 7} {
    if {[$grid getCapacity $layer $column $row_first] > 0 || [$grid getCapacity $layer $column $row_last] > 0} {
      lappend layers $layer
      break
    }
  }
}
if {![llength $layers]} {
  utl::error FLW 161 "the gcell grid of $::env(DATABASE) carries no capacity in rows $row_first to $row_last"
}
foreach layer $layers {
  set horizontal([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

# Usage from the guides
# A guide is a box of whole gcells. On a horizontal layer it uses the edge
# to the right of every gcell but its last, on a vertical layer the edge
# above, which is how the router files its edges by gcell.
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists horizontal($name)]} {
      continue
    }
    set box [$guide getBox]
    set x0 [lsearch -bisect -integer $grid_x [$box xMin]]
    set x1 [lsearch -bisect -integer $grid_x [expr {[$box xMax] - 1}]]
    set y0 [lsearch -bisect -integer $grid_y [$box yMin]]
    set y1 [lsearch -bisect -integer $grid_y [expr {[$box yMax] - 1}]]
    if {$y1 < $row_first || $y0 > $row_last} {
      continue
    }
    incr guides
    if {$horizontal($name)} {
      set x1 [expr {$x1 - 1}]
    } else {
      set y1 [expr {$y1 - 1}]
    }
    for {set y [expr {max($y0, $row_first)}]} {$y <= min($y1, $row_last)} {incr y} {
      for {set x $x0} {$x <= $x1} {incr x} {
        incr used($name,$x,$y)
      }
    }
  }
}
if {!$guides} {
  utl::error FLW 162 "no route guide of $::env(DATABASE) crosses rows $row_first to $row_last"
}

# Map
# One line for each layer and row: capacity, router usage and guide usage
# of every gcell, left to right.
set stream [open $::env(OUT) w]
puts $stream "database $::env(DATABASE)"
puts $stream "die [expr {[[$block getDieArea] xMax] / double($units_per_um)}] [expr {[[$block getDieArea] yMax] / double($units_per_um)}]"
puts $stream "columns [join [lmap x $grid_x {expr {$x / double($units_per_um)}}]]"
puts $stream "rows [join [lmap y [lrange $grid_y $row_first $row_last] {expr {$y / double($units_per_um)}}]]"
foreach layer $layers {
  set name [$layer getName]
  puts $stream "layer $name [expr {$horizontal($name) ? "horizontal" : "vertical"}]"
}
foreach layer $layers {
  set name [$layer getName]
  for {set y $row_first} {$y <= $row_last} {incr y} {
    set cells {}
    for {set x 0} {$x < $columns} {incr x} {
      set guide_usage [expr {[info exists used($name,$x,$y)] ? $used($name,$x,$y) : 0}]
      lappend cells [format %d,%d,%d [expr {int([$grid getCapacity $layer $x $y])}] \
        [expr {int([$grid getUsage $layer $x $y])}] $guide_usage]
    }
    puts $stream "$name [expr {$y - $row_first}] [join $cells]"
  }
}
close $stream
utl::info FLW 163 "[llength $layers] layers, rows $row_first to $row_last of $columns columns, $guides guides"
