# After the power grid of the grade's top

set hook_dir [file dirname [file dirname [file normalize [info script]]]]

# hold the west-port slices in their regions
source $hook_dir/slice_regions.tcl

# keep the synchronizer nets through global placement
source $hook_dir/synchronizer_nets.tcl
