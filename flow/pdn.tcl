# Power grid

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage scan_swap

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the cell rows
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect layers cut_pitch
  set options {}
  if {$cut_pitch ne ""} {
    lappend options -cut_pitch $cut_pitch
  }
  add_pdn_connect -grid core -layers $layers {*}$options
}

# macros: SRAM supply pins on M4, partition supply pins on M6
foreach macro_grid $pdn_macro_grids {
  lassign $macro_grid name cells layers cut_pitch
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $macro_halo
  set options {}
  if {$cut_pitch ne ""} {
    lappend options -cut_pitch $cut_pitch
  }
  add_pdn_connect -grid $name -layers $layers {*}$options
}

pdngen
run_hook pdn
save_stage pdn
