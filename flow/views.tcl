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
foreach lib [concat [corner_libs [string toupper $corner]] $sram_libs] {
  read_liberty $lib
}
read_db $build_dir/placed.odb

# Leave out the driving cells, which name the slow library and would be
# built into the view's input arcs.
set sdc_text [read [open $constraints]]
set view_sdc [open $views_dir/$level.views.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $view_sdc
read_sdc $views_dir/$level.views.sdc
source $rc_script
estimate_parasitics -placement

# abstract once, timing view for this corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
puts "Wrote the $corner views of $level in $views_dir"
