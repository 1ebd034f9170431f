# Global placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage pdn

global_placement -density $place_density -timing_driven -routability_driven

run_hook global_place
save_stage global_place
