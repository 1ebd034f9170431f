# Floorplan and scan check

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source $flow_dir/platform.tcl

# CHECK_CFG names other settings, such as a bad case under tests/cases.
set settings [expr {[info exists ::env(CHECK_CFG)] ? $::env(CHECK_CFG) : "$flow_dir/$level.cfg.tcl"}]
source $settings
set pin_table [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : "$flow_dir/pins/$level.pins"}]

set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach block $partitions {
  read_lef build/$block/views/$block.lef
}
read_def $build_dir/placed.def
set db [ord::get_db]
set block [ord::get_db_block]
set tolerance 0.002

# Utilization as the specification defines it: cells, taps and end caps
# over the core less the macros, on the scan netlist before timing repair.
set cell_area 0.0
set macro_area 0.0
set in_components 0
foreach line [split [read [open $build_dir/scan_swap.def]] "\n"] {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      result 0 utilization "no LEF for $master_name"
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
result [expr {$utilization <= $utilization_limit}] utilization \
  [format "%.1f%% of %.0f um2 on the scan netlist, limit %.0f%%" $utilization $free_area $utilization_limit]

# macros: orientation, and SRAM pin edges facing a channel
set macros_seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros_seen
  set name [$inst getName]
  set orientation [$inst getOrient]
  result [expr {$orientation in $macro_orientations}] orientation "$name is $orientation"
  set pin_left 1
  set pin_right 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape xMin] > 0} {
          set pin_left 0
        }
        if {[$shape xMax] < [$master getWidth]} {
          set pin_right 0
        }
      }
    }
  }
  if {!$pin_left && !$pin_right} {
    continue
  }
  set box [$inst getBBox]
  set west_facing [expr {($pin_left && $orientation eq "R0") || ($pin_right && $orientation eq "MY")}]
  set pin_edge [um [expr {$west_facing ? [$box xMin] : [$box xMax]}]]
  set facing 0
  foreach channel $channels {
    lassign $channel x0 x1
    if {($west_facing && abs($x1 - $pin_edge) < $tolerance) || (!$west_facing && abs($x0 - $pin_edge) < $tolerance)} {
      set facing 1
    }
  }
  result $facing pin_edge "$name pins at x [format %.3f $pin_edge] face [expr {$facing ? "a" : "no"}] channel"
}
result [expr {$macros_seen == [llength $macros] / 5}] macros "$macros_seen placed, [expr {[llength $macros] / 5}] set"
foreach {component master orientation x y} $macros {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])(u_)?${component}(\[./\]|\$)" [$inst getName]]} {
      set box [$inst getBBox]
      set found [expr {abs([um [$box xMin]] - $x) < $tolerance && abs([um [$box yMin]] - $y) < $tolerance &&
                       [$inst getOrient] eq $orientation}]
    }
  }
  result $found macro_place "$component ($master) $orientation at $x $y"
}
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend partition_boxes [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
  }
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
for {set i 1} {$i < [llength $partition_boxes]} {incr i} {
  set gap [expr {[lindex $partition_boxes $i 0] - [lindex $partition_boxes [expr {$i - 1}] 1]}]
  result [expr {$gap > 0 && $gap <= $partition_channel_limit}] partition_channel \
    [format "%.3f um between partitions at %.3f" $gap [lindex $partition_boxes $i 0]]
}
foreach channel $channels {
  lassign $channel x0 x1
  set width [expr {$x1 - $x0}]
  result [expr {$width >= 7.0 && $width <= 10.0}] channel [format "%.3f to %.3f, %.3f um wide" $x0 $x1 $width]
}

# keep-outs: no cell within the halo of a macro, soft blockages over channels
set intruders 0
set halo [ord::microns_to_dbu $macro_halo]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $keep_outs {
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within $macro_halo um of a macro"
foreach channel $channels {
  lassign $channel x0 x1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && abs([um [$box xMin]] - $x0) < $tolerance && abs([um [$box xMax]] - $x1) < $tolerance} {
      set covered 1
    }
  }
  result $covered channel_blockage "soft blockage over the channel at $x0"
}

# pins: every port on the edge, layer and position of the pin order table
lassign $die_area die_x0 die_y0 die_x1 die_y1
set table [dict create]
foreach line [split [read [open $pin_table]] "\n"] {
  if {![string match "#*" $line] && [llength $line] == 4} {
    dict set table [lindex $line 0] [lrange $line 1 3]
  }
}
set misplaced {}
set placed_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![dict exists $table $name] || [llength $pins] != 1} {
    lappend misplaced $name
    continue
  }
  lassign [dict get $table $name] edge layer position
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  switch $edge {
    west  {set ok [expr {abs([um [$box xMin]] - $die_x0) < $tolerance && abs($y - $position) < $tolerance}]}
    east  {set ok [expr {abs([um [$box xMax]] - $die_x1) < $tolerance && abs($y - $position) < $tolerance}]}
    south {set ok [expr {abs([um [$box yMin]] - $die_y0) < $tolerance && abs($x - $position) < $tolerance}]}
    north {set ok [expr {abs([um [$box yMax]] - $die_y1) < $tolerance && abs($x - $position) < $tolerance}]}
    default {set ok 0}
  }
  if {!$ok || [[$box getTechLayer] getName] ne $layer} {
    lappend misplaced $name
  }
  dict set placed_pins $name [list $edge $position]
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "[dict size $placed_pins] pins checked, [llength $misplaced] off the table [lrange $misplaced 0 4]"
foreach name [dict keys $table] {
  if {![dict exists $placed_pins $name]} {
    result 0 pin_sides "$name of the table is not placed"
  }
}

# mirrored edges: each pin and its partner at the same position
foreach mirror $pin_mirrors {
  lassign $mirror source_edge target_edge renames
  set unmatched 0
  set pairs 0
  dict for {name pin} $placed_pins {
    lassign $pin edge position
    if {$edge ne $source_edge} {
      continue
    }
    foreach {from to} $renames {
      if {[string match "${from}*" $name]} {
        set partner $to[string range $name [string length $from] end]
        incr pairs
        if {![dict exists $placed_pins $partner] ||
            [lindex [dict get $placed_pins $partner] 0] ne $target_edge ||
            abs([lindex [dict get $placed_pins $partner] 1] - $position) > $tolerance} {
          incr unmatched
        }
        break
      }
    }
  }
  result [expr {$unmatched == 0 && $pairs > 0}] mirror "$source_edge to $target_edge: $pairs pairs, $unmatched apart"
}

# tile order along the north and south edges
foreach order $pin_order_checks {
  lassign $order edge prefixes
  set previous -1
  set ordered 1
  foreach prefix $prefixes {
    set low 1e9
    set high -1e9
    dict for {name pin} $placed_pins {
      if {[string match "${prefix}*" $name] && [lindex $pin 0] eq $edge} {
        set low [expr {min($low, [lindex $pin 1])}]
        set high [expr {max($high, [lindex $pin 1])}]
      }
    }
    if {$low <= $previous || $low > $high} {
      set ordered 0
    }
    set previous $high
  }
  result $ordered tile_order "$edge edge in the order $prefixes"
}

# scan chains: traced from each input port to its output port
# Next scan input or the output port behind a net, through the buffers and
# inverters that repair put on the way.
proc next_link {net out_port} {
  set front [list $net]
  for {set depth 0} {$depth < 100 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} {
          return port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

proc trace_chain_from {net out_port} {
  set flops {}
  for {set guard 0} {$guard < 100000} {incr guard} {
    set link [next_link $net $out_port]
    if {$link eq "port"} {
      return [list $flops 1]
    }
    if {$link eq ""} {
      return [list $flops 0]
    }
    lappend flops $link
    set net [[$link findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops 0]
    }
  }
  return [list $flops 0]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend chains [list "scan_in\[$k\]" "scan_out\[$k\]"]
}
lappend chains [list scan_ring_in scan_ring_out]
foreach chain $chains {
  lassign $chain in_port out_port
  if {$scan_head eq "port"} {
    set start [[$block findBTerm $in_port] getNet]
  } else {
    set in_port $scan_head_block/$out_port
    set start [[[$block findInst $scan_head_block] findITerm $out_port] getNet]
  }
  if {$start eq "NULL"} {
    result 0 scan_chain "$in_port to $out_port has no head net"
    continue
  }
  lassign [trace_chain_from $start $out_port] flops reaches
  set last [lindex $flops end]
  set ends_on_sync [expr {$last ne "" && [string match $sync_first_stage [$last getName]]}]
  result [expr {$reaches && [llength $flops] > 0 && !$ends_on_sync}] scan_chain \
    "$in_port to $out_port: [llength $flops] flops[expr {$reaches ? "" : ", does not reach $out_port"}][expr {$ends_on_sync ? ", ends on a synchronizer" : ""}]"
  incr chained [llength $flops]
  if {$out_port ne "scan_ring_out"} {
    lappend lengths [llength $flops]
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result [expr {$spread <= 1}] scan_balance "core chains of $lengths flops"
result [expr {$chained == $scan_flops}] scan_cover "$chained of $scan_flops scan flops on a chain"

# routing layers: the settings and every pin and supply wire
set expected_top [expr {[llength $partitions] > 0 ? "M7" : "M6"}]
result [expr {$top_layer eq $expected_top}] top_layer "settings route to $top_layer, the level to $expected_top"
set top_number [[[$db getTech] findLayer $expected_top] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        lappend above [$net getName]
      }
    }
  }
}
result [expr {[llength $above] == 0}] layers "[llength $above] pins or supply wires above $expected_top"

puts ""
if {$failures > 0} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
