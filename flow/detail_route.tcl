# Detailed route

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage global_route
read_guides $build_dir/route.guide

# route on the tracks
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -verbose 1

# The technology LEF has no antenna rules, so the check finds nothing and
# no repair is run. Its report stays beside the route's.
check_antennas -report_file $build_dir/antenna.rpt

run_hook detail_route
save_stage routed
