# Detailed placement and timing repair

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage scan_stitch

# buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports passes over scan_en, which the constraints hold at 0, so it
# gets its buffer here.
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered
repair_design
detailed_placement

# Keep every port on its buffer. Setup repair would otherwise take some
# input buffers out and drive the logic straight from the pin.
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch $port_nets
puts "Held [llength $port_nets] port nets on their buffers"

# Repair setup at the slow corner. A max delay of this session alone makes
# the SRAM address paths fail until they keep their reserve.
estimate_parasitics -placement
limit_sram_paths
repair_timing -setup
detailed_placement
check_placement

# supplies of the cells that repair added
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

run_hook detail_place
save_stage placed
