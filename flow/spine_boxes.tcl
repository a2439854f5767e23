# Spine cells by unit, as text for flow/spine_picture.py
#   env DATABASE=D.odb WINDOW="x0 y0 x1 y1" OUT=boxes.txt openroad -no_init -exit flow/spine_boxes.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
lassign $::env(WINDOW) window_x0 window_y0 window_x1 window_y1

proc microns {value} {
  return [format %.3f [expr {$value / double($::units_per_um)}]]
}

# Units of named cells
# Registers and the cells that synthesis kept a name for carry their unit in
# the first part of the name. Every cell that drives a clock net belongs to
# the clock tree, including the integrated clock gates.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILL* [$master getName]]} {
    continue
  }
  set id [$inst getId]
  set inst_of($id) $inst
  lappend cells $id
  set name [$inst getName]
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    set unit_of($id) clock_tree
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set unit_of($id) $unit
  } elseif {[string first "g_pair" $name] == 0} {
    set unit_of($id) g_pair
  }
}

# Connections between cells
# Clock, supply and scan pins are left out, and so are nets with more than
# 16 cell pins: select lines and buffered enables reach into several units
# and would pull whole regions into one of them.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    set id [[$iterm getInst] getId]
    if {[info exists inst_of($id)]} {
      lappend members $id
    }
  }
  set members [lsort -unique -integer $members]
  if {[llength $members] < 2 || [llength $members] > 16} {
    continue
  }
  foreach id $members {
    lappend neighbours($id) {*}$members
  }
}

# Unnamed cells
# Logic and buffers lost their hierarchy in synthesis. Each takes the unit
# of the nearest named register or cell by connection, and the majority of
# those at the same distance on a tie.
set frontier {}
foreach id $cells {
  if {[info exists unit_of($id)] && $unit_of($id) ne "clock_tree"} {
    lappend frontier $id
  }
}
while {[llength $frontier]} {
  array unset votes
  foreach id $frontier {
    if {![info exists neighbours($id)]} {
      continue
    }
    foreach other $neighbours($id) {
      if {![info exists unit_of($other)]} {
        dict incr votes($other) $unit_of($id)
      }
    }
  }
  set frontier {}
  foreach other [array names votes] {
    set best ""
    set count 0
    dict for {unit number} $votes($other) {
      if {$number > $count || ($number == $count && $unit < $best)} {
        set best $unit
        set count $number
      }
    }
    set unit_of($other) $best
    lappend frontier $other
  }
}

# Cells and channels in the window
set stream [open $::env(OUT) w]
puts $stream "window $window_x0 $window_y0 $window_x1 $window_y1"
set x0 [expr {round($window_x0 * $units_per_um)}]
set y0 [expr {round($window_y0 * $units_per_um)}]
set x1 [expr {round($window_x1 * $units_per_um)}]
set y1 [expr {round($window_y1 * $units_per_um)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream "channel [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}
set counts {}
foreach id $cells {
  set box [$inst_of($id) getBBox]
  if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
    continue
  }
  set unit [expr {[info exists unit_of($id)] ? $unit_of($id) : "other"}]
  set name [$inst_of($id) getName]
  set mark -
  if {[regexp {^u_ingress_dist\.in_} $name]} {
    set mark input
  } elseif {[regexp {^u_ingress_dist\.g_entry\\\[[0-9]+\\\]\.entry_q} $name]} {
    set mark entry
  }
  puts $stream "cell $unit [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $mark"
  dict incr counts "$unit $mark"
}
close $stream
dict for {key count} $counts {
  puts [format "%-28s %6d" $key $count]
}

# The legend names both kinds of ingress register, so both must be there
foreach mark {input entry} {
  if {![dict exists $counts "u_ingress_dist $mark"]} {
    utl::error FLW 164 "no u_ingress_dist $mark register in the window $::env(WINDOW)"
  }
}
