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
