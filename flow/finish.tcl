# Fill and final database

source [file join [file dirname [file normalize [info script]]] common.tcl]
# A level with clock edits on the routed database (the top's balance, or
# revision B0's tile trim) finishes from their stage, unless the make names
# another.
if {[info exists ::env(FINISH_STAGE)]} {
  load_stage $::env(FINISH_STAGE)
} else {
  load_stage [expr {[info exists balance_clock] || [info exists clock_trim_rounds] ? "clock_eco" : "routed"}]
}

# Fill every gap in the rows; the taps stay where the floorplan put them.
filler_placement $fill_cells
global_connect
check_placement

# Every row must be full: cells, taps and fill cover the rows' sites.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set coverage [expr {100.0 * $cell_area / $row_area}]
puts [format "finish: rows %.2f %% covered by cells, taps and fill" $coverage]
if {$coverage < 99.99} {
  error [format "the rows are %.2f %% full after fill" $coverage]
}

# wiring and supplies
check_power_grid -net VDD
check_power_grid -net VSS

run_hook finish
save_stage final
write_verilog $build_dir/final.v
