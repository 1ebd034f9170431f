# Floorplan facts of a tile

# FACTS_DB is the database, FACTS the list written, and FACTS_REFERENCE an
# optional list that this one must equal.
read_db $::env(FACTS_DB)
set block [ord::get_db_block]
set physical_types {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set facts {}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# outline
lappend facts "die [box_text [$block getDieArea]]"
lappend facts "core [box_text [$block getCoreArea]]"

# rows and tracks
foreach row [$block getRows] {
  lappend facts "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient]\
    [$row getDirection] [$row getSiteCount] [$row getSpacing]"
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  foreach axis {X Y} {
    set lines [$grid getGrid$axis]
    lappend facts "tracks $layer $axis [llength $lines] [lindex $lines 0] [lindex $lines 1] [lindex $lines end]"
  }
}

# placement blockages
foreach blockage [$block getBlockages] {
  lappend facts "blockage [box_text [$blockage getBBox]] soft [$blockage isSoft] density [$blockage getMaxDensity]"
}

# pins, supply pins included
foreach port [$block getBTerms] {
  set name [$port getName]
  lappend facts "port $name [$port getIoType] [$port getSigType]"
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend facts "pin $name [$pin getPlacementStatus] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}

# macros, taps and end caps
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in $physical_types} {
    set kind physical
  } else {
    continue
  }
  lappend facts "$kind [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}

# Special wiring and the vias that it uses. A wire's direction is left out,
# because the DEF reader sets it where the grid generator left none.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set name [$net getName]
  lappend facts "special_net $name [$net getSigType] wires [llength [$net getSWires]]"
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend facts "special_via $name [$wire getWireType] [$via getName] [box_text $box] [$box getWireShapeType]"
      } else {
        lappend facts "special_wire $name [$wire getWireType] [[$box getTechLayer] getName] [box_text $box]\
          [$box getWireShapeType]"
      }
    }
  }
}
foreach via [$block getVias] {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
  }
  lappend facts "via [$via getName] [join [lsort $shapes] { / }]"
}

# Write the facts sorted, since their order may change on the way through DEF.
set facts [lsort $facts]
set output [open $::env(FACTS) w]
puts $output [join $facts "\n"]
close $output
set kinds [dict create]
foreach fact $facts {
  dict incr kinds [lindex $fact 0]
}
puts "Wrote [llength $facts] facts of $::env(FACTS_DB) to $::env(FACTS)"
dict for {kind count} $kinds {
  puts [format "  %-14s %d" $kind $count]
}

# Compare with the reference as two multisets of lines.
if {[info exists ::env(FACTS_REFERENCE)] && $::env(FACTS_REFERENCE) ne ""} {
  set reference [split [string trimright [read [open $::env(FACTS_REFERENCE)]] "\n"] "\n"]
  set counts [dict create]
  foreach fact $reference {
    dict incr counts $fact
  }
  foreach fact $facts {
    dict incr counts $fact -1
  }
  set missing {}
  set extra {}
  dict for {fact count} $counts {
    for {set i 0} {$i < abs($count)} {incr i} {
      if {$count > 0} {
        lappend missing $fact
      } else {
        lappend extra $fact
      }
    }
  }
  puts "differ: [llength $missing] facts of $::env(FACTS_REFERENCE) are missing, [llength $extra] are new"
  foreach fact [lrange $missing 0 9] {
    puts "  reference only: $fact"
  }
  foreach fact [lrange $extra 0 9] {
    puts "  here only:      $fact"
  }
  if {[llength $missing] + [llength $extra] > 0} {
    error "the floorplan of $::env(FACTS_DB) differs from $::env(FACTS_REFERENCE)"
  }
  puts "The floorplan of $::env(FACTS_DB) equals $::env(FACTS_REFERENCE)"
}
