# Detailed placement and timing repair

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage scan_stitch

# buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
detailed_placement

# Repair setup at the slow corner. A max delay of this session alone makes
# the SRAM address paths fail until they keep their reserve.
estimate_parasitics -placement
if {[llength $sram_paths] > 0} {
  lassign [sram_path_pins] through to
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {$period - $sram_path_reserve - $sram_path_repair_margin}] -through $through -to $to
}
repair_timing -setup
detailed_placement
check_placement

# supplies of the cells that repair added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

run_hook detail_place
save_stage placed
