# Placed design report

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage placed
estimate_parasitics -placement

set block [ord::get_db_block]
set report_file $build_dir/placed.rpt
set report [open $report_file w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# count cells by kind and Vt
set logic_cells 0
set logic_area 0.0
set physical_area 0.0
set slvt_cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]

note "Placed report of $level"
note ""
note [format "cells              %d (taps and end caps apart)" $logic_cells]
note [format "cell area          %.1f um2" $logic_area]
note [format "tap and end caps   %.1f um2" $physical_area]
note [format "utilization        %.1f %% after repair (cells, taps and end caps over core less macros)" \
  [expr {100.0 * ($logic_area + $physical_area) / $free_area}]]
note [format "SLVT share         %.1f %%" [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]]

# slack at the slow corner
set wns [worst_slack -max -corner ss]
set tns [total_negative_slack -max -corner ss]
note [format "WNS at SS          %.1f ps" $wns]
note [format "TNS at SS          %.1f ps" $tns]

# SRAM read data to SRAM address, the path that B0 lengthens
if {[llength $sram_paths] > 0} {
  lassign [sram_path_pins] through to
  set paths [find_timing_paths -through $through -to $to -path_delay max -corner ss]
  if {[llength $paths] == 0} {
    error "no timed path from the control store's read data to an SRAM address"
  }
  set worst [get_property [lindex $paths 0] slack]
  note [format "SRAM read to SRAM address slack at SS  %.1f ps (reserve %.0f ps)" $worst $sram_path_reserve]
  report_checks -through $through -to $to -path_delay max -corner ss -fields {fanout cap slew} \
    -format full_clock_expanded > $build_dir/placed_sram_path.rpt
}
close $report

# worst paths at the slow corner
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  > $build_dir/placed_setup.rpt
puts "Wrote $report_file"

if {[llength $sram_paths] > 0 && $worst < $sram_path_reserve} {
  error "the SRAM address paths keep [format %.1f $worst] ps, less than their reserve"
}

