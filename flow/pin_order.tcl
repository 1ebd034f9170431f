# Pin order table

set flow_dir [file dirname [file normalize [info script]]]
lassign $argv level netlist
if {$level eq "" || $netlist eq ""} {
  puts stderr "usage: tclsh flow/pin_order.tcl LEVEL NETLIST"
  exit 2
}
source $flow_dir/$level.cfg.tcl

# Copies read the partitions' tables, so those are written first.

# clearance from a power strap to a pin, and least gap between pins
set strap_clearance 0.100
set pin_gap 0.072

# Read the port list of the top module.
proc read_ports {netlist top} {
  set text [read [open $netlist]]
  if {![regexp -indices "module\\s+\\\\?${top}\\s*\\(" $text found]} {
    error "module $top not found in $netlist"
  }
  set start [lindex $found 1]
  set body [string range $text $start [string first endmodule $text $start]]
  set ports [dict create]
  foreach {-> direction range name} [regexp -all -inline \
      {(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*\\?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $body] {
    set bits {}
    if {$range eq ""} {
      lappend bits $name
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> msb lsb
      set step [expr {$msb >= $lsb ? 1 : -1}]
      for {set i $lsb} {$i != $msb + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
      }
    }
    dict set ports $name [list $direction $bits]
  }
  if {[dict size $ports] == 0} {
    error "no ports read from module $top"
  }
  return $ports
}

# Track pitch and offset across the preferred direction, from the platform.
proc read_tracks {} {
  set tracks [dict create]
  set script $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
  foreach line [split [read [open $script]] "\n"] {
    if {[regexp {make_tracks\s+(M\d)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
        $line -> layer x_offset x_pitch y_offset y_pitch]} {
      if {[dict exists $tracks $layer]} {
        continue
      }
      set number [string range $layer 1 end]
      if {$number % 2} {
        dict set tracks $layer [list $x_pitch $x_offset]
      } else {
        dict set tracks $layer [list $y_pitch $y_offset]
      }
    }
  }
  return $tracks
}

proc edge_axis {edge} {
  expr {$edge in {west east} ? "y" : "x"}
}

proc edge_length {edge} {
  global die_area
  lassign $die_area x0 y0 x1 y1
  expr {[edge_axis $edge] eq "y" ? $y1 - $y0 : $x1 - $x0}
}

proc layer_runs_along {layer edge} {
  set vertical [expr {[string range $layer 1 end] % 2}]
  expr {$vertical ? $edge in {north south} : $edge in {west east}}
}

# True when a pin centered at position clears every strap on its layer. The
# strap offset is the center of the first strap of a pair.
proc clears_straps {layer edge position} {
  global pdn_straps core_area strap_clearance pin_width
  set half [expr {[dict get $pin_width $layer] / 2.0}]
  lassign $core_area cx0 cy0 cx1 cy1
  set origin [expr {[edge_axis $edge] eq "y" ? $cy0 : $cx0}]
  set extent [expr {[edge_axis $edge] eq "y" ? $cy1 : $cx1}]
  foreach strap $pdn_straps {
    lassign $strap strap_layer width spacing pitch offset
    if {$strap_layer ne $layer} {
      continue
    }
    for {set start [expr {$origin + $offset}]} {$start < $extent} {set start [expr {$start + $pitch}]} {
      foreach net {0 1} {
        set low [expr {$start + $net * ($width + $spacing) - $width / 2.0}]
        set high [expr {$low + $width}]
        if {$position + $half > $low - $strap_clearance && $position - $half < $high + $strap_clearance} {
          return 0
        }
      }
    }
  }
  return 1
}

# True when a pin centered at position keeps its gap to pins already placed.
proc clears_pins {edge layer position} {
  global placed pin_width pin_gap
  foreach {name pin} $placed {
    lassign $pin pin_edge pin_layer pin_position
    if {$pin_edge ne $edge || $pin_layer ne $layer} {
      continue
    }
    set least [expr {([dict get $pin_width $layer] + [dict get $pin_width $pin_layer]) / 2.0 + $pin_gap}]
    if {abs($pin_position - $position) < $least - 1e-6} {
      return 0
    }
  }
  return 1
}

proc add_pin {name edge layer position} {
  global placed ports_left
  if {[dict exists $placed $name]} {
    error "pin $name placed twice"
  }
  if {[lsearch -exact $ports_left $name] < 0} {
    error "pin $name is no port of the netlist"
  }
  dict set placed $name [list $edge $layer [format %.3f $position]]
  set ports_left [lsearch -all -inline -not -exact $ports_left $name]
}

proc expand_names {names} {
  global ports
  set bits {}
  foreach name $names {
    if {![dict exists $ports $name]} {
      error "port $name of a pin group is not in the netlist"
    }
    lappend bits {*}[lindex [dict get $ports $name] 1]
  }
  return $bits
}

set ports [read_ports $netlist $top_module]
set tracks [read_tracks]
set placed [dict create]
set ports_left {}
dict for {name port} $ports {
  lappend ports_left {*}[lindex $port 1]
}

# copies from partition tables, moved along the edge and put on a track
foreach copy $pin_copies {
  lassign $copy source_level source_edge prefix new_prefix edge shift
  set table $flow_dir/pins/$source_level.pins
  set count 0
  foreach line [split [read [open $table]] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 4} {
      continue
    }
    lassign $line name pin_edge layer position
    if {$pin_edge ne $source_edge || ![string match "${prefix}*" $name]} {
      continue
    }
    lassign [dict get $tracks $layer] pitch offset
    set target [expr {$position + $shift}]
    set track [expr {round(($target - $offset) / $pitch) * $pitch + $offset}]
    if {![clears_straps $layer $edge $track] || ![clears_pins $edge $layer $track]} {
      error "copied pin $new_prefix[string range $name [string length $prefix] end] at $track is blocked"
    }
    add_pin $new_prefix[string range $name [string length $prefix] end] $edge $layer $track
    incr count
  }
  if {$count == 0} {
    error "no pins with prefix $prefix on the $source_edge edge of $table"
  }
}

# groups spread evenly over the free tracks of their span
foreach group $pin_groups {
  lassign $group edge layer span_start span_end names
  if {![layer_runs_along $layer $edge]} {
    error "layer $layer has no tracks along the $edge edge"
  }
  lassign [dict get $tracks $layer] pitch offset
  set bits [expand_names $names]
  set free {}
  set first [expr {int(ceil(($span_start - $offset) / $pitch))}]
  set last [expr {int(floor(($span_end - $offset) / $pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set position [expr {$offset + $index * $pitch}]
    if {[clears_straps $layer $edge $position] && [clears_pins $edge $layer $position]} {
      lappend free $position
    }
  }
  set count [llength $bits]
  if {$count > [llength $free]} {
    error "$count pins do not fit $edge $layer $span_start to $span_end ([llength $free] free tracks)"
  }
  set previous ""
  for {set i 0} {$i < $count} {incr i} {
    set slot [expr {$count == 1 ? [llength $free] / 2 : round($i * ([llength $free] - 1.0) / ($count - 1))}]
    set position [lindex $free $slot]
    if {![clears_pins $edge $layer $position]} {
      error "pins of $edge $layer $span_start to $span_end are too dense near $position"
    }
    add_pin [lindex $bits $i] $edge $layer $position
  }
}

# mirrored edges: the same position under a related name
foreach mirror $pin_mirrors {
  lassign $mirror source_edge target_edge renames
  dict for {name pin} $placed {
    lassign $pin edge layer position
    if {$edge ne $source_edge} {
      continue
    }
    foreach {from to} $renames {
      if {[string match "${from}*" $name]} {
        add_pin $to[string range $name [string length $from] end] $target_edge $layer $position
        break
      }
    }
  }
}

if {[llength $ports_left] > 0} {
  error "ports without a pin: [lrange $ports_left 0 9]"
}

# Write the table by edge and position.
set rows {}
dict for {name pin} $placed {
  lassign $pin edge layer position
  lappend rows [list $name $edge $layer $position]
}
set rows [lsort -real -index 3 $rows]
set rows [lsort -index 1 $rows]
set out [open $flow_dir/pins/$level.pins w]
puts $out "# Pin order of $top_module, written by flow/pin_order.tcl from its ports and"
puts $out "# flow/$level.cfg.tcl. Position is along the edge in um: x on north and"
puts $out "# south, y on west and east."
puts $out "# name edge layer position"
foreach row $rows {
  puts $out [join $row " "]
}
close $out
puts "Wrote flow/pins/$level.pins: [llength $rows] pins"
