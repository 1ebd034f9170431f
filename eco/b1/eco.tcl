# Metal-only ECO of revision B1

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Release 1.5's final reduction partition, and the connections to make
set base_db $::env(ECO_BASE)
set plan_file $::env(ECO_PLAN)
file mkdir $build_dir

# read the level with both modes at both corners
define_corners ss ff
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
set corner_libs {}
foreach corner {ss ff} {
  set libs [concat [corner_libs [string toupper $corner]] $sram_libs]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  dict set corner_libs $corner $libs
}
puts "Loading $base_db"
read_db $base_db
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
routing_layers

# Read the plan: each line connects one pin of an instance to a net.
set block [ord::get_db_block]
set connections {}
set sinks {}
set file [open $plan_file]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "connect" || [llength $fields] != 5} {
    error "unreadable plan line: $line"
  }
  lassign $fields - inst_name pin_name net_name role
  lappend connections [list $inst_name $pin_name $net_name $role]
  if {$role eq "sink"} {
    lappend sinks $inst_name/$pin_name
  }
}
close $file
puts "ECO plan: [llength $connections] connections, [llength $sinks] sinks"

# Time each sink's worst path in every scene on the given wires.
proc sink_slacks {label spef} {
  global scene_names sinks sink_slack
  extract_wires $spef [dict keys $scene_names]
  foreach pin $sinks {
    foreach {scene name} $scene_names {
      foreach kind {max min} {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -scene $scene]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "unconstrained"}]
        dict set sink_slack $pin $label "$name $kind" $slack
      }
    }
  }
}
sink_slacks before $build_dir/before.spef

# Note every cell's master and place, to prove that none changes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Make each connection. A spare input leaves its tie net, a sink leaves
# its old net, and a new net is made on first use.
global_route -start_incremental
set touched {}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name role
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "New net $net_name"
  }
  # A spare keeps its dont_touch, lifted only while it is connected.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched $net_name $net
  puts "Connected $inst_name/$pin_name ($role) to $net_name"
}

# No cell may be added, removed, moved, resized or turned.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "Cell changed: $name"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  error "the ECO changed $changed cells"
}

# Draw the touched nets again; the router keeps every other wire.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Rerouting [dict size $touched] nets"
global_route -end_incremental -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
set markers [regexp -all {violation type:} [read [open $build_dir/route_drc.rpt]]]
drt::check_drc -output_file $build_dir/drc.rpt
set drc_markers [regexp -all {violation type:} [read [open $build_dir/drc.rpt]]]
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

sink_slacks after $build_dir/after.spef

# write the report
set report [open $build_dir/eco.rpt w]
puts $report "Metal-only ECO of $level on $base_db with $plan_file"
puts $report ""
puts $report [format "connections        %d" [llength $connections]]
puts $report [format "rerouted nets      %d" [dict size $touched]]
puts $report [format "router markers     %d" $markers]
puts $report [format "DRC of the level   %d" $drc_markers]
puts $report ""
puts $report "Worst slack into each sink (ps), before and after"
foreach pin $sinks {
  foreach key [dict keys [dict get $sink_slack $pin before]] {
    set was [dict get $sink_slack $pin before $key]
    set now [dict get $sink_slack $pin after $key]
    puts $report [format "%-48s %-16s %10s %10s" $pin $key \
      [expr {[string is double $was] ? [format %.1f $was] : $was}] [expr {[string is double $now] ? [format %.1f $now] : $now}]]
  }
}
puts $report ""
puts $report "Rerouted nets"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts [read [open $build_dir/eco.rpt]]
if {$drc_markers > 0} {
  error "the level has $drc_markers DRC markers after the ECO"
}

save_stage final
write_verilog $build_dir/final.v
