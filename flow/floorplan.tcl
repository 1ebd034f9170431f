# Floorplan

source [file join [file dirname [file normalize [info script]]] common.tcl]

# netlist and constraints
read_libraries
read_verilog $build_dir/synth.v
link_design $top_module
session_settings

# die, core, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $tracks_script
routing_layers

# place the macros found by master and instance name
set placed_macros {}
foreach {component master orientation x y} $macros {
  set inst [find_instance $master $component]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %s (%s) %s at %.3f %.3f" [$inst getName] $master $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  lappend placed_macros $inst
}

# Every macro must lie in the core, on the manufacturing grid, apart from
# the others.
set core [[ord::get_db_block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# The constraints must time every endpoint. The timer also lists endpoints
# that only a max delay bounds, such as the reset synchronizers at the top,
# so each listed one fails only if no constrained path reaches it.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks \
  > $build_dir/floorplan_check_setup.rpt
set untimed {}
foreach line [split [read [open $build_dir/floorplan_check_setup.rpt]] "\n"] {
  set pin_name [string trim $line]
  if {![string match " *" $line] || $pin_name eq ""} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend untimed $pin_name
  }
}
if {[llength $untimed] > 0} {
  error "[llength $untimed] endpoints are not timed, such as [lrange $untimed 0 4]"
}

# place the pins from the pin order table
set block [ord::get_db_block]
lassign $die_area die_x0 die_y0 die_x1 die_y1
set table $flow_dir/pins/$level.pins
set listed {}
foreach line [split [read [open $table]] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 4} {
    continue
  }
  lassign $line name edge layer position
  set width [dict get $pin_width $layer]
  set half_depth [expr {$pin_depth / 2.0}]
  switch $edge {
    west  {set location [list [expr {$die_x0 + $half_depth}] $position]}
    east  {set location [list [expr {$die_x1 - $half_depth}] $position]}
    south {set location [list $position [expr {$die_y0 + $half_depth}]]}
    north {set location [list $position [expr {$die_y1 - $half_depth}]]}
  }
  set size [expr {$edge in {west east} ? [list $pin_depth $width] : [list $width $pin_depth]}]
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin $name of $table is no port of $top_module"
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  lappend listed $name
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is missing from $table"
  }
}
puts "Placed [llength $listed] pins from $table"

# cut rows around macros, then tap and end cells
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages over the pin channels and their mouths
foreach channel $channels {
  lassign $channel x0 x1
  create_blockage -region [list $x0 $die_y0 $x1 $macro_top] -soft
  set mouth_top [expr {$macro_top + $macro_halo + $mouth_depth}]
  create_blockage -region [list [expr {$x0 - $mouth_margin}] $macro_top [expr {$x1 + $mouth_margin}] $mouth_top] -soft
}

run_hook floorplan
save_stage floorplan
