# Abstract match of two revisions

# Read the size, pins and obstructions of the macro in a LEF file.
proc read_abstract {file} {
  set size ""
  set pins [dict create]
  set obstructions [dict create]
  set source [open $file]
  set pin ""
  set in_obstructions 0
  set layer ""
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size "$width $height"
    } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin {}
    } elseif {$pin ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$line eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $line eq "END"} {
      set in_obstructions 0
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^(DIRECTION|USE)\s+(\S+)} $line -> key value] && $pin ne ""} {
      dict lappend pins $pin "$key $value"
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set rect [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
      if {$pin ne ""} {
        dict lappend pins $pin $rect
      } elseif {$in_obstructions} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
      }
    }
  }
  close $source
  return [dict create size $size pins $pins obstructions $obstructions]
}

# Reduce the obstructions of each layer to their outline.
proc outlines {abstract} {
  set result {}
  dict for {layer rects} [dict get $abstract obstructions] {
    set box [lindex $rects 0]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
        [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
    }
    lappend result $layer [format "%.3f %.3f %.3f %.3f" {*}$box]
  }
  return $result
}

lassign $argv reference_file revision_file
set reference [read_abstract $reference_file]
set revision [read_abstract $revision_file]
set differences 0
proc differ {text} {
  global differences
  puts "differs: $text"
  incr differences
}

# size
if {[dict get $reference size] ne [dict get $revision size]} {
  differ "size [dict get $reference size] against [dict get $revision size]"
}
puts "size [dict get $revision size] um"

# pins: names, direction, use, layers and rectangles
set reference_pins [dict get $reference pins]
set revision_pins [dict get $revision pins]
foreach name [lsort [dict keys $reference_pins]] {
  if {![dict exists $revision_pins $name]} {
    differ "pin $name is missing"
  } elseif {[lsort [dict get $reference_pins $name]] ne [lsort [dict get $revision_pins $name]]} {
    differ "pin $name has other shapes or attributes"
  }
}
foreach name [lsort [dict keys $revision_pins]] {
  if {![dict exists $reference_pins $name]} {
    differ "pin $name is new"
  }
}
set rects 0
dict for {name shapes} $revision_pins {
  incr rects [llength [lsearch -all -not -regexp $shapes {^(DIRECTION|USE) }]]
}
puts "pins [dict size $revision_pins] with $rects rectangles, against [dict size $reference_pins] in $reference_file"

# obstructions by layer
set reference_outlines [outlines $reference]
set revision_outlines [outlines $revision]
if {[lsort -stride 2 $reference_outlines] ne [lsort -stride 2 $revision_outlines]} {
  differ "obstruction outlines $reference_outlines against $revision_outlines"
}
puts "obstructions on [expr {[llength $revision_outlines] / 2}] layers, outlines [lsort -unique [dict values $revision_outlines]]"

if {$differences > 0} {
  puts "FAIL $revision_file differs from $reference_file in $differences items"
  exit 1
}
puts "PASS $revision_file has the size, pins and obstruction outline of $reference_file"
