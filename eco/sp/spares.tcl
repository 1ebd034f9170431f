# Spare cells on a routed level

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir spares.cfg.tcl]

# The routed level before fill, as released
set base_db $::env(SPARE_BASE)
file mkdir $build_dir
puts "Loading $base_db"
read_libraries
read_db $base_db
set ::clock_tree_built 1
session_settings
set_propagated_clock [all_clocks]
routing_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set settings [dict get $spare_levels $level]
lassign [dict get $settings pitch] pitch_x pitch_y
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Sort the level's hard objects: partitions, whose row with its channels
# gets no spares, and SRAMs, whose gaps do.
set partition_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set um [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[$master getName] in $partitions} {
    lappend partition_boxes $um
  } else {
    lappend macro_boxes $um
  }
}

# Split the core into the regions around the partitions' row: the whole
# core at a partition, the bands below and above the row, and the regions
# west and east of it at the top.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set regions {}
if {[llength $partition_boxes] == 0} {
  lappend regions $core_box
} else {
  set row_x0 $core_x1
  set row_y0 $core_y1
  set row_x1 $core_x0
  set row_y1 $core_y0
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    set row_x0 [expr {min($row_x0, $x0)}]
    set row_y0 [expr {min($row_y0, $y0)}]
    set row_x1 [expr {max($row_x1, $x1)}]
    set row_y1 [expr {max($row_y1, $y1)}]
  }
  lappend regions [list $core_x0 $core_y0 $core_x1 $row_y0]
  lappend regions [list $core_x0 $row_y1 $core_x1 $core_y1]
  lappend regions [list $core_x0 $row_y0 $row_x0 $row_y1]
  lappend regions [list $row_x1 $row_y0 $core_x1 $row_y1]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Move a point that falls on an SRAM sideways into the nearest gap, or drop
# it where no gap lies within half a pitch.
proc free_point {x y} {
  global macro_boxes pitch_x core_x0 core_x1
  set covering {}
  foreach box $macro_boxes {
    if {[inside $x $y $box]} {
      lappend covering $box
    }
  }
  if {[llength $covering] == 0} {
    return [list $x $y]
  }
  set best {}
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    foreach edge [list [expr {$x0 - 1.0}] [expr {$x1 + 1.0}]] {
      if {$edge < $core_x0 || $edge > $core_x1 || abs($edge - $x) > $pitch_x / 2.0} {
        continue
      }
      set blocked 0
      foreach other $macro_boxes {
        if {[inside $edge $y $other]} {
          set blocked 1
        }
      }
      if {!$blocked && ($best eq "" || abs($edge - $x) < abs([lindex $best 0] - $x))} {
        set best [list $edge $y]
      }
    }
  }
  return $best
}

# grid points, at the centres of equal cells of each region
set points {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$width < 1.0 || $height < 1.0} {
    continue
  }
  set columns [expr {int(ceil($width / $pitch_x - 1e-6))}]
  set rows [expr {int(ceil($height / $pitch_y - 1e-6))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
      set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
      set point [free_point $x $y]
      if {$point ne ""} {
        lappend points [concat $point grid]
      }
    }
  }
}

# one more cluster at the centroid of each group's standard cells
foreach group [dict get $settings groups] {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string first $group [$inst getName]] != 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  if {$count == 0} {
    error "spare group $group matches no cell of $level"
  }
  set point [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {$point eq ""} {
    error "spare group $group has its centroid on an SRAM"
  }
  lappend points [concat $point $group]
  puts [format "spares: group %s of %d cells, centroid %.1f %.1f um" $group $count {*}$point]
}

global_route -start_incremental

# Create each cluster: its ties, then its mix in a short run of the row.
# Every input takes the cluster's low tie, a flop's clock too, because a
# spare flop is clocked only once a change needs it.
set tech [ord::get_db_tech]
set db [ord::get_db]
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the kit"
  }
  return $master
}
set spares {}
set cluster 0
foreach point $points {
  lassign $point x y origin
  set prefix [format "spare_%02d" $cluster]
  set low_tie [odb::dbInst_create $block [master_of $spare_tie_low] ${prefix}_tie_low]
  set high_tie [odb::dbInst_create $block [master_of $spare_tie_high] ${prefix}_tie_high]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$low_tie findITerm L] connect $low_net
  set cells [list $low_tie $high_tie]
  foreach {cell count} $spare_mix {
    regsub {_ASAP7_75t_.*$} $cell {} short
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [master_of $cell] ${prefix}_[string tolower $short]_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
    }
  }
  set offset 0
  foreach inst $cells {
    $inst setLocation [expr {int(($x + $offset) * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
    lappend spares [list $inst $x $y $cluster $origin]
  }
  incr cluster
}
puts "spares: [llength $spares] cells in $cluster clusters"

# Legalize the spares alone: every other cell is locked around the placer
# and then given its own status back.
set spare_names {}
foreach spare $spares {
  dict set spare_names [[lindex $spare 0] getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $spare_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Fix the spares in place and keep every later step off them.
foreach spare $spares {
  set inst [lindex $spare 0]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Route the tie nets alone.
global_route -end_incremental -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
set markers [regexp -all {violation type:} [read [open $build_dir/route_drc.rpt]]]
puts "spares: router markers $markers"

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $build_dir/drc.rpt
set drc_markers [regexp -all {violation type:} [read [open $build_dir/drc.rpt]]]

# List every spare with its place, and report the clusters' reach: the
# distance from each standard cell of the level to its nearest cluster.
set list_file [open $build_dir/spares.tsv w]
puts $list_file "instance\tcell\tx_um\ty_um\tcluster\tgroup"
set by_type [dict create]
set area 0.0
set moved 0.0
foreach spare $spares {
  lassign $spare inst x y cluster origin
  set box [$inst getBBox]
  set cell_x [expr {[$box xMin] / double($dbu)}]
  set cell_y [expr {[$box yMin] / double($dbu)}]
  set master [$inst getMaster]
  puts $list_file [format "%s\t%s\t%.3f\t%.3f\t%d\t%s" [$inst getName] [$master getName] $cell_x $cell_y $cluster $origin]
  dict incr by_type [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set moved [expr {max($moved, abs($cell_x - $x) + abs($cell_y - $y))}]
}
close $list_file

# Each cluster's centre is the mean of its placed cells.
set sums {}
foreach spare $spares {
  lassign $spare inst x y cluster origin
  set box [$inst getBBox]
  dict lappend sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centres {}
dict for {cluster places} $sums {
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
set reach 0.0
set farthest ""
set outer_reach 0.0
set outer_farthest ""
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [dict exists $spare_names [$inst getName]]} {
    continue
  }
  incr standard_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
  if {[info exists row_x0] && [inside $x $y [list $row_x0 $row_y0 $row_x1 $row_y1]]} {
    continue
  }
  if {$nearest > $outer_reach} {
    set outer_reach $nearest
    set outer_farthest [$inst getName]
  }
}

set report [open $build_dir/spares.rpt w]
puts $report "Spare cells of $level on $base_db"
puts $report ""
puts $report [format "clusters            %d (%d on the grid, %d at groups)" [llength $points] \
  [llength [lsearch -all -index 2 $points grid]] [expr {[llength $points] - [llength [lsearch -all -index 2 $points grid]]}]]
puts $report [format "spare cells         %d" [llength $spares]]
puts $report [format "standard cells      %d, spares %.2f %%" $standard_cells [expr {100.0 * [llength $spares] / $standard_cells}]]
puts $report [format "spare area          %.2f um2" $area]
puts $report [format "farthest cell       %.1f um from a cluster (%s)" $reach $farthest]
if {[info exists row_x0]} {
  puts $report [format "outside the channels %.1f um from a cluster (%s)" $outer_reach $outer_farthest]
}
puts $report [format "largest move        %.2f um from a cluster's point" $moved]
puts $report [format "router markers      %d" $markers]
puts $report [format "DRC of the level    %d" $drc_markers]
puts $report ""
dict for {cell count} $by_type {
  puts $report [format "%-26s %d" $cell $count]
}
close $report
puts [read [open $build_dir/spares.rpt]]
if {$drc_markers > 0} {
  error "the level has $drc_markers DRC markers after the spares"
}

save_stage spares
