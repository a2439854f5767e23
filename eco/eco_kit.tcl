# Updated kit, banned cells and shared steps of the msec_channel ECO stages

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set build $::env(BUILD)
set kit_update [setting KIT_UPDATE build/kit_update]
set banned_list $kit_update/banned_cells.txt
set sdc [setting SDC flow/constraints/msec_channel.func.sdc]
foreach path [list $banned_list $sdc $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
file mkdir $build/reports

# Updated kit
# FLOW_HOME points at the tree of links that eco/eco.mk makes, so flow/kit.tcl
# reads the installed LEF beside the updated Liberty, RC estimate and
# extraction rules.
set flow [file join [file dirname [info script]] .. flow]
source $flow/kit.tcl
source $flow/report_common.tcl
source $flow/msec_channel/backend.tcl

# Banned cells
set banned [dict create]
set stream [open $banned_list]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne ""} {
    dict set banned [string trim $line] 1
  }
}
close $stream
if {[dict size $banned] == 0} {
  fail "$banned_list lists no cell"
}

# The banned cells must carry dont_use in the Liberty that was read, or the
# session is not on the updated kit.
proc check_updated_kit {} {
  set loaded 0
  foreach name [dict keys $::banned] {
    foreach cell [get_lib_cells -quiet */$name] {
      if {![get_property $cell dont_use]} {
        fail "[get_full_name $cell] has no dont_use in its Liberty, so $::lib_dir is not the updated kit"
      }
      incr loaded
    }
  }
  if {$loaded == 0} {
    fail "none of the cells in $::banned_list is in the loaded Liberty"
  }
}
check_updated_kit

# Nearest legal cell
# A banned flop's is its x2, and an SLVT XOR2 or XNOR2's is the LVT cell of
# the same drive. XOR2x1 also matches the flop pattern, so the XOR rule comes
# first.
proc legal_twin {master} {
  if {[regexp {^(XN?OR2\w*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(\w+)x1(_ASAP7_75t_(?:R|L|SL|SRAM))$} $master -> base flavour]} {
    return ${base}x2$flavour
  }
  return ""
}

# Instances, their masters and places, fill left out
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Signal nets of an instance
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Pin shapes of a master, {pin {layer x0 y0 x1 y1 ...}}
proc pin_shapes {master} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [lsort $shapes]
  }
  return $pins
}

# Overlaps in the rows
# Returns every placed instance whose box overlaps one of `insts`, in the
# same row. Fill must be out.
proc overlapping {block insts} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set wanted [dict create]
  foreach inst $insts {
    dict set wanted $inst 1
  }
  set found [dict create]
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x0 x1 inst
      if {![dict exists $wanted $inst]} {
        continue
      }
      for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        lassign [lindex $cells $other] ox0 ox1 neighbour
        if {$ox1 > $x0} {
          dict set found $neighbour 1
        } elseif {$ox1 <= $x0 && $x0 - $ox0 > 20000} {
          break
        }
      }
      for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
        lassign [lindex $cells $other] ox0 ox1 neighbour
        if {$ox0 >= $x1} {
          break
        }
        dict set found $neighbour 1
      }
    }
  }
  foreach inst $insts {
    dict unset found $inst
  }
  return [dict keys $found]
}

# Legalization with the other cells locked
# Only `movable` may move. Every other placed cell is LOCKED around
# detailed_placement and PLACED again after it. Returns the instances that
# moved.
proc legalize_only {block movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  set start [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set start $inst [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  dict for {inst place} $start {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      if {![dict exists $free $inst]} {
        fail "[$inst getName] moved, but it was locked"
      }
      lappend moved $inst
    }
  }
  return $moved
}

# Swaps of the banned cells
# Each banned instance takes its legal twin and keeps its name, place and
# orientation. Fill must be out. Returns {swapped swap_pairs}: the swapped
# instances, and a count of each "old -> new" pair.
proc swap_banned_cells {block} {
  global banned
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
  return [list $swapped $swap_pairs]
}

# Legalization of the swaps
# The swapped cells and the cells that they now overlap may move; every
# other cell is locked. Returns {neighbours moved swapped_moved}: the
# overlapped cells, every cell that moved, and how many of those were
# swapped.
proc legalize_swaps {block swapped} {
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
  return [list $neighbours $moved $swapped_moved]
}

# Wires of the changed pins
# A net keeps its wire only where every pin on it keeps its place and its
# shapes: every signal net of a moved cell, and every net on a swapped
# cell's pin whose shapes differ from those of its frozen master, is to be
# routed again. Returns {touched changed_pins}: a dict of those nets, and a
# count of each pin name whose shapes differ.
proc changed_pin_nets {frozen_cells swapped moved} {
  set touched [dict create]
  foreach inst $moved {
    foreach net [signal_nets $inst] {
      dict set touched $net 1
    }
  }
  set changed_pins [dict create]
  set shape_cache [dict create]
  foreach inst $swapped {
    set old_master [lindex [dict get $frozen_cells [$inst getName]] 0]
    set new_master [[$inst getMaster] getName]
    foreach master [list $old_master $new_master] {
      if {![dict exists $shape_cache $master]} {
        dict set shape_cache $master [pin_shapes [[ord::get_db] findMaster $master]]
      }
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
  return [list $touched $changed_pins]
}

# Removes the wires of the given nets; returns how many had one.
proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
