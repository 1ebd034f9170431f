# Pin order of both revisions

if {[llength $argv] < 5 || ([llength $argv] - 2) % 3} {
  puts stderr "usage: tclsh flow/pin_table.tcl A0_TABLE B0_TABLE LEVEL A0_DEF B0_DEF ..."
  exit 2
}
set tables [lrange $argv 0 1]
set levels [lrange $argv 2 end]
foreach {level a0_def b0_def} $levels {
  foreach def [list $a0_def $b0_def] {
    if {![file readable $def]} {
      puts stderr "pin order: $def of $level is missing"
      exit 1
    }
  }
}

# Read the die and the signal pins of a DEF, up to the end of its PINS section.
proc read_pins {def} {
  set file [open $def]
  set units ""
  set die ""
  set text ""
  set inside 0
  while {[gets $file line] >= 0} {
    if {$inside} {
      if {[string match "END PINS*" [string trim $line]]} {
        break
      }
      append text " $line"
      continue
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[string match "DIEAREA *" $line]} {
      set die [regexp -all -inline -- {-?\d+} $line]
      continue
    }
    if {[regexp {^PINS \d+} $line]} {
      set inside 1
    }
  }
  close $file
  if {$units eq "" || [llength $die] < 4 || !$inside} {
    error "$def has no units, die area or PINS section"
  }

  # Take the bounding box of the die, which may be given as a polygon.
  set xs {}
  set ys {}
  foreach {x y} $die {
    lappend xs $x
    lappend ys $y
  }
  set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $die die_x0 die_y0 die_x1 die_y1

  set pins {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    if {[regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} {
      continue
    }
    set shapes [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement]
    if {[llength $shapes] != 6} {
      error "pin $name of $def has [expr {[llength $shapes] / 6}] shapes, one expected"
    }
    lassign $shapes -> layer x0 y0 x1 y1
    if {![regexp {\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
      error "pin $name of $def is not placed"
    }

    # Every pin of these levels is placed in N, so other orientations are refused.
    if {$orient ne "N"} {
      error "pin $name of $def has orientation $orient, only N is read"
    }
    set left [expr {$x + min($x0, $x1)}]
    set right [expr {$x + max($x0, $x1)}]
    set bottom [expr {$y + min($y0, $y1)}]
    set top [expr {$y + max($y0, $y1)}]
    if {$top == $die_y1} {
      set edge north
    } elseif {$bottom == $die_y0} {
      set edge south
    } elseif {$left == $die_x0} {
      set edge west
    } elseif {$right == $die_x1} {
      set edge east
    } else {
      error "pin $name of $def touches no edge of the die"
    }
    set center [expr {$edge in {north south} ? ($left + $right) / 2.0 : ($bottom + $top) / 2.0}]
    lappend pins [list $name $edge $layer [format %.3f [expr {$center / $units}]]]
  }
  if {[llength $pins] == 0} {
    error "no signal pins in $def"
  }
  return $pins
}

# Number the pins along each edge, from the south or west end.
set edges {north south west east}

proc table_rows {level pins} {
  global edges
  set rows {}
  foreach edge $edges {
    set on_edge [lsearch -all -inline -exact -index 1 $pins $edge]
    set on_edge [lsort -real -index 3 [lsort -dictionary -index 0 $on_edge]]
    set order 0
    foreach pin $on_edge {
      lassign $pin name edge layer position
      lappend rows [join [list $level $name $edge [incr order] $layer $position] "\t"]
    }
  }
  return $rows
}

# Read every DEF before either table is written.
set contents {}
foreach column {1 2} {
  set rows [list [join {level pin edge order layer position_um} "\t"]]
  foreach {level a0_def b0_def} $levels {
    set def [expr {$column == 1 ? $a0_def : $b0_def}]
    set pins [read_pins $def]
    puts "Read [llength $pins] pins of $level from $def"
    lappend rows {*}[table_rows $level $pins]
  }
  lappend contents $rows
}

# Write one table for each revision.
foreach table $tables rows $contents {
  file mkdir [file dirname $table]
  set out [open $table w]
  puts -nonewline $out "[join $rows "\n"]\n"
  close $out
  puts "Wrote $table: [expr {[llength $rows] - 1}] pins"
}

# Compare the written tables byte for byte, then list the pins that differ.
# Both tables are removed on a difference, so that no pin order is handed
# over for revisions whose pins disagree.
set written {}
foreach table $tables {
  set file [open $table rb]
  lappend written [read $file]
  close $file
}
if {[lindex $written 0] eq [lindex $written 1]} {
  puts "Pin order of A0 and B0 identical: [expr {[llength [lindex $contents 0]] - 1}] pins"
  exit 0
}

proc pin_places {rows} {
  set places [dict create]
  foreach row [lrange $rows 1 end] {
    set fields [split $row "\t"]
    dict set places [join [lrange $fields 0 1] " "] [join [lrange $fields 2 end] " "]
  }
  return $places
}

lassign $contents a0_rows b0_rows
set a0_pins [pin_places $a0_rows]
set b0_pins [pin_places $b0_rows]
set count 0
foreach pin [lsort -unique [concat [dict keys $a0_pins] [dict keys $b0_pins]]] {
  set a0_place [expr {[dict exists $a0_pins $pin] ? [dict get $a0_pins $pin] : "missing"}]
  set b0_place [expr {[dict exists $b0_pins $pin] ? [dict get $b0_pins $pin] : "missing"}]
  if {$a0_place ne $b0_place} {
    if {[incr count] <= 10} {
      puts "differ: $pin A0 $a0_place B0 $b0_place"
    }
  }
}
if {$count == 0} {
  puts "differ: the tables hold the same pins in another order"
}
file delete {*}$tables
puts "Pin order of A0 and B0 differs at $count pins, both tables removed"
exit 1
