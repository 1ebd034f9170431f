# B0 tile supplies

source flow/common.tcl
load_stage scan_swap

# The grid came with the floorplan. Join the scan flops and their output
# inverters to it, with the same rules as the A0 grid stage.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

run_hook pdn
save_stage pdn
