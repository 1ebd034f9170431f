# Timing ECO on a routed level

source [file join [file dirname [file normalize [info script]]] common.tcl]

# The routed database to start from, and the folder of each partition's views
set base_dir $::env(ECO_BASE)
set base_stage $::env(ECO_STAGE)
set partition_dirs $::env(PARTITION_DIRS)
file mkdir $build_dir

# read the kit, the SRAMs and the partitions' own views
define_corners ss ff
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach block $partitions {
  read_lef [dict get $partition_dirs $block]/views/$block.lef
}
set corner_libs {}
foreach corner {ss ff} {
  set libs [concat [corner_libs [string toupper $corner]] $sram_libs]
  foreach block $partitions {
    lappend libs [dict get $partition_dirs $block]/views/${block}_$corner.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  dict set corner_libs $corner $libs
}

# The stage before fill needs no filler removed.
puts "Loading $base_dir/$base_stage.odb"
read_db $base_dir/$base_stage.odb

# Time both modes in one session: the corners' scenes take the functional
# constraints and two more scenes take scan shift, so that every repair
# sees all four.
set ::clock_tree_built 1
read_sdc -mode func $constraints
set_propagated_clock [all_clocks]
read_sdc -mode shift [string map {.func.sdc .shift.sdc} $constraints]
foreach corner {ss ff} {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set scene_names {ss "func SS" ff "func FF" shift_ss "shift SS" shift_ff "shift FF"}

source $rc_script
set_dont_use $dont_use_cells
if {[info exists dont_use_exceptions]} {
  unset_dont_use $dont_use_exceptions
}
routing_layers

# Extract the level's wires and time every scene on them.
proc extract_level {spef} {
  global rcx_rules scene_names
  extract_wires $spef [dict keys $scene_names]
}

# Collect the worst slacks and the limit violations under a label.
proc collect_slack {label} {
  global scene_names slack violations
  foreach {scene name} $scene_names {
    dict set slack $label "$name setup WNS" [worst_slack -max -scene $scene]
    dict set slack $label "$name hold WNS" [worst_slack -min -scene $scene]
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $name \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  dict set violations $label slew [sta::max_slew_violation_count]
  dict set violations $label capacitance [sta::max_capacitance_violation_count]
  dict set violations $label fanout [sta::max_fanout_violation_count]
  puts [format "%s: %d slew, %d capacitance and %d fanout violations" $label \
    [dict get $violations $label slew] [dict get $violations $label capacitance] \
    [dict get $violations $label fanout]]
}

proc worst_of {kind} {
  global scene_names
  set worst 1e9
  foreach scene [dict keys $scene_names] {
    set worst [expr {min($worst, [worst_slack $kind -scene $scene])}]
  }
  return $worst
}

# time the level as it stands, with the partitions' new views
extract_level $build_dir/before.spef
collect_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/before_limits.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $build_dir/before_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $build_dir/before_hold.rpt

# Note every cell's master, place and status, to find what the ECO changes.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repairs may only size cells and add buffers, so pin swaps, gate copies,
# buffer removal and clock tree changes are turned off. The port nets keep
# the dont_touch that placement gave them.
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
set setup_options {}
if {[info exists eco_setup_margin]} {
  set setup_options [list -setup_margin $eco_setup_margin]
}

# Setup repairs start where the worst slack lies under this, 0 ps unless
# the level's settings ask for a margin that the level must keep.
if {![info exists eco_repair_below]} {
  set eco_repair_below 0
}
global_route -start_incremental

# Mend slew, load and fanout one pin at a time. repair_design is left out
# because it also buffers long nets and nets over the partitions that break
# no limit (149 buffers and 30 ps of setup at SS for a single slew miss).
proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

proc find_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Larger drives of a cell's family at the same threshold, smallest first
proc larger_drives {cell} {
  if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} $cell -> family drive vt]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells */$family*$vt] {
    set name [get_name $lib_cell]
    if {[regexp "^${family}(\\d+)${vt}\$" $name -> size] && $size > $drive} {
      dict set sizes $name $size
    }
  }
  return [lsort -integer -index 1 -stride 2 $sizes]
}

set limit_buffer BUFx4_ASAP7_75t_R
foreach name [limit_violators] {
  set pin [find_pin $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1 && ![get_property [get_cells -of_objects $driver] is_macro]} {
    set inst [get_cells -of_objects $driver]
    foreach {size drive} [larger_drives [get_property $inst ref_name]] {
      if {$name ni [limit_violators]} {
        break
      }
      puts "Sizing [get_full_name $inst] up to $size for $name"
      replace_cell $inst $size
    }
  }
  if {$name in [limit_violators] && [get_property $pin direction] eq "input"} {
    puts "Buffering $name"
    insert_buffer -buffer_cell $limit_buffer -load_pins $pin -buffer_name eco_limit -net_name eco_limit
  }
}

# Swap hold buffers on the paths under the setup margin for the fastest
# threshold of their size, where the level's settings ask for it and the
# hold slack at FF stays over twice the ECO's hold margin. Hold repair
# ahead of the ECO padded them for the flow's larger hold margin. The ECO's
# own margin is small, because its new wires are extracted only once the
# route is done, unless the level's settings name another.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 5
}
if {[info exists eco_fast_hold_buffers] && $eco_fast_hold_buffers} {
  set tried {}
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_repair_below] {
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match hold* [get_full_name $inst]] || [get_full_name $inst] in $tried} {
        continue
      }
      lappend tried [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L)$} $master -> size]} {
        continue
      }
      set output [get_pins -of_objects $inst -filter "direction == output"]
      replace_cell $inst ${size}_ASAP7_75t_SL
      if {[get_property $output slack_min] < 2 * $eco_hold_margin} {
        replace_cell $inst $master
      } else {
        incr swapped
      }
    }
  }
  puts "Swapped $swapped of [llength $tried] hold buffers on paths under $eco_repair_below ps for SLVT"
  collect_slack hold_buffers
}

# Swap cells for others of the same footprint first, where the level's
# settings ask for it: a faster threshold voltage keeps the cell's place and
# wires.
if {[info exists eco_footprint_round] && $eco_footprint_round && [worst_of -max] < $eco_repair_below} {
  repair_timing -setup -match_cell_footprint -skip_buffering {*}$setup_options {*}$repair_options
  collect_slack footprint
}

# repair setup, at SS in both modes
if {[worst_of -max] < $eco_repair_below} {
  repair_timing -setup {*}$setup_options {*}$repair_options
}

# Repair hold, at FF in both modes, where some path misses or where the
# level's settings ask for the repair below a slack of their own.
if {![info exists eco_hold_repair_below]} {
  set eco_hold_repair_below 0
}
if {[worst_of -min] < $eco_hold_repair_below} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options] {*}$repair_options
}

# List the cells that the repairs added, resized or moved, and stop if the
# logic changed. A new cell must be a buffer, and a resized cell must keep
# its function, which the kit's names give ahead of the drive strength.
proc cell_function {master} {
  regsub {x[0-9p].*$} $master {} function
  # The kit's clock inverters are inverters of another layout, and its
  # delay cells are buffers of another delay.
  regsub {^HB[0-9]+$} $function BUF function
  return [string map {CKINVDC INV} $function]
}
set changed {}
set changed_names {}
set logic_changes {}
set added_inverters {}
set changed_file [open $build_dir/changed_cells.txt w]
puts $changed_file "change\tinstance\tmaster before\tmaster after"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    set change added
    set old_master -
    if {[get_property [lindex [get_lib_cells */$master] 0] is_inverter]} {
      lappend added_inverters $inst
    } elseif {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
      lappend logic_changes $name
    }
  } else {
    lassign [dict get $before $name] old_master old_location
    if {$master ne $old_master} {
      set change resized
      if {[cell_function $master] ne [cell_function $old_master]} {
        lappend logic_changes $name
      }
    } elseif {[$inst getLocation] ne $old_location} {
      set change moved
    } else {
      continue
    }
  }
  lappend changed $inst
  dict set changed_names $name 1
  puts $changed_file "$change\t$name\t$old_master\t$master"
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    puts $changed_file "removed\t$name\t[lindex [dict get $before $name] 0]\t-"
    lappend logic_changes $name
  }
}
close $changed_file

# A new inverter must stand in a pair of new inverters, the first driving
# only the second.
proc single_load {inst} {
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  return [expr {[llength $loads] == 1 && [llength [$output getBTerms]] == 0 ? [lindex $loads 0] : ""}]
}
set inverter_names {}
foreach inst $added_inverters {
  lappend inverter_names [$inst getName]
}
set paired [dict create]
foreach inst $added_inverters {
  set name [$inst getName]
  set load [single_load $inst]
  if {![dict exists $paired $name] && $load in $inverter_names && ![dict exists $paired $load]} {
    dict set paired $name $load
    dict set paired $load $name
  }
}
foreach name $inverter_names {
  if {![dict exists $paired $name]} {
    lappend logic_changes $name
  }
}
puts "ECO changed [llength $changed] cells, listed in $build_dir/changed_cells.txt"
if {[llength $logic_changes] > 0} {
  error "the repairs changed the logic at [llength $logic_changes] cells: [lrange $logic_changes 0 9]"
}

# Legalize only the changed cells: every other cell is locked around the
# placer and then given its own status back.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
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

# Take the wires off every net of a changed cell, so that the router
# draws them again to the new pins.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [dict size $touched] nets"
global_route -end_incremental -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt

# route the touched nets on the tracks
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -verbose 1
set markers [regexp -all {violation type:} [read [open $build_dir/route_drc.rpt]]]
puts "Router markers after the ECO: $markers"

# join the supplies of the new cells; fill follows the clock balance
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# check the rules over the whole level, not only where the router worked
drt::check_drc -output_file $build_dir/drc.rpt
set drc_markers [regexp -all {violation type:} [read [open $build_dir/drc.rpt]]]

# time the level on its new wires
extract_level $build_dir/eco.spef
collect_slack after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/after_limits.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $build_dir/after_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $build_dir/after_hold.rpt

# write the report
set report [open $build_dir/eco.rpt w]
puts $report "ECO of $level on $base_dir/$base_stage.odb"
puts $report ""
dict for {block dir} $partition_dirs {
  puts $report [format "%-10s views from %s" $block $dir/views]
}
puts $report ""
puts $report [format "%-28s %10s %10s" "" "before" "after"]
foreach key [dict keys [dict get $slack before]] {
  puts $report [format "%-28s %10.1f %10.1f" "$key (ps)" [dict get $slack before $key] [dict get $slack after $key]]
}
foreach limit {slew capacitance fanout} {
  puts $report [format "%-28s %10d %10d" "$limit violations" [dict get $violations before $limit] \
    [dict get $violations after $limit]]
}
puts $report ""
puts $report [format "changed cells      %d" [llength $changed]]
puts $report [format "rerouted nets      %d" [dict size $touched]]
puts $report [format "router markers     %d" $markers]
puts $report [format "DRC of the level   %d" $drc_markers]

# standard cells by threshold voltage, taps and fill aside
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr vt_counts $vt
  }
}
set std_cells [tcl::mathop::+ {*}[dict values $vt_counts]]
puts $report ""
dict for {vt cells} $vt_counts {
  puts $report [format "%-18s %d (%.1f %%)" "${vt}VT cells" $cells [expr {100.0 * $cells / max(1, $std_cells)}]]
}
close $report

# write the repaired level, routed and not yet balanced or filled
puts "Writing $build_dir/routed.odb and routed.def"
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
