# Partition views

source [file join [file dirname [file normalize [info script]]] common.tcl]

# One corner a session, so that each view holds its own corner's delays.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach block $partitions {
  read_lef [partition_dir $block]/views/$block.lef
}
foreach lib [concat [corner_libs [string toupper $corner]] $sram_libs] {
  read_liberty $lib
}
foreach block $partitions {
  read_liberty [partition_dir $block]/views/${block}_$corner.lib
}
read_db $build_dir/final.odb

# Leave out the driving cells, which name the slow library and would be
# built into the view's input arcs, and the case analysis on scan_en, so that
# the view has setup and hold arcs from scan_en for the top and the chip to
# time it in shift mode.
set sdc_text [read [open $constraints]]
set view_sdc [open $views_dir/$level.views.sdc w]
foreach line [split $sdc_text "\n"] {
  set line_text [string trim $line]
  if {![string match "set_driving_cell*" $line_text] && $line_text ne {set_case_analysis 0 [get_ports scan_en]}} {
    puts $view_sdc $line
  }
}
close $view_sdc

# routed clocks and extracted wires
set ::clock_tree_built 1
read_sdc $views_dir/$level.views.sdc
set_propagated_clock [all_clocks]
source $rc_script
extract_wires $views_dir/$level.spef

# The parts of supply wires and vias that lie past the die, a line each:
# layer and box in microns.
proc supply_beyond_die {block die_area} {
  set scale [$block getDbUnitsPerMicron]
  lassign [lmap value $die_area {expr {round($value * $scale)}}] dx0 dy0 dx1 dy1
  set boxes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          lassign [$wire getViaXY] x y
          set shapes [lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
          }]
        } else {
          set shapes [list [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
        }
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          # the parts below, above, left and right of the die
          set parts [list \
            [list $x0 $y0 $x1 [expr {min($y1, $dy0)}]] \
            [list $x0 [expr {max($y0, $dy1)}] $x1 $y1] \
            [list $x0 [expr {max($y0, $dy0)}] [expr {min($x1, $dx0)}] [expr {min($y1, $dy1)}]] \
            [list [expr {max($x0, $dx1)}] [expr {max($y0, $dy0)}] $x1 [expr {min($y1, $dy1)}]]]
          foreach part $parts {
            lassign $part px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
              dict set boxes $layer $part 1
            }
          }
        }
      }
    }
  }
  set lines {}
  foreach layer [lsort [dict keys $boxes]] {
    foreach part [lsort [dict keys [dict get $boxes $layer]]] {
      lappend lines [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lmap value $part {expr {double($value) / $scale}}]]
    }
  }
  return $lines
}

# abstract once, timing view for this corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef

  # Clip the obstructions to the die. They follow the cells' outlines
  # 23 nm past the south and north edges, where they would block the top's
  # wires from the pins on those edges.
  lassign $die_area die_x0 die_y0 die_x1 die_y1
  set lef_text [read [open $views_dir/$level.lef]]
  set clipped {}
  foreach line [split $lef_text "\n"] {
    if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
      set line [format "%s%.3f %.3f %.3f %.3f ;" $head [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
        [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
    }
    lappend clipped $line
  }
  set lef_file [open $views_dir/$level.lef w]
  puts -nonewline $lef_file [join $clipped "\n"]
  close $lef_file

  # The supply rails of the first and last rows lie half past the south and
  # north edges (9 nm), and so do the grid's via stacks on them (up to 23 nm
  # on M5); the cells' supply pins there lie under the rails. Each part of a
  # supply wire or via past the die goes to a list of its own, which the
  # level above takes as routing obstructions before it routes
  # (overhang_obstructions in common.tcl). They stay out of the abstract,
  # which the level above also places with: its placer's routability
  # estimate reads every obstruction, and these are no matter for placement.
  set beyond [supply_beyond_die [ord::get_db_block] $die_area]
  set overhang [open $views_dir/$level.overhang w]
  puts $overhang "# $level: supply metal and cuts past the die, a shape a line: layer, x0 y0 x1 y1 in um"
  puts $overhang "# (written by flow/views.tcl)"
  puts -nonewline $overhang [join [concat $beyond {{}}] "\n"]
  close $overhang
  puts "views: [llength $beyond] shapes past the die of $level in $views_dir/$level.overhang"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
puts "Wrote the $corner views of $level in $views_dir"
