# Routed design report

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage final

# extracted wires for both corners
extract_wires $build_dir/final.spef {ss ff}

set block [ord::get_db_block]
set report_file $build_dir/routed.rpt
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
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    if {[$master getType] ne "CORE_SPACER"} {
      set physical_area [expr {$physical_area + $area}]
    }
  } elseif {[string match FILLER* [$master getName]]} {
    continue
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

# router markers
set markers 0
if {[file exists $build_dir/route_drc.rpt]} {
  set markers [regexp -all {violation type:} [read [open $build_dir/route_drc.rpt]]]
}

note "Routed report of $level"
note ""
note [format "cells              %d (taps, end caps and fill apart)" $logic_cells]
note [format "cell area          %.1f um2" $logic_area]
note [format "utilization        %.1f %% (cells, taps and end caps over core less macros)" \
  [expr {100.0 * ($logic_area + $physical_area) / $free_area}]]
note [format "SLVT share         %.1f %%" [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]]
note [format "router markers     %d" $markers]

# slack on extracted wires
set wns [worst_slack -max -corner ss]
note [format "setup WNS at SS    %.1f ps" $wns]
note [format "setup TNS at SS    %.1f ps" [total_negative_slack -max -corner ss]]
note [format "setup WNS at FF    %.1f ps" [worst_slack -max -corner ff]]
note [format "hold WNS at SS     %.1f ps" [worst_slack -min -corner ss]]
note [format "hold WNS at FF     %.1f ps" [worst_slack -min -corner ff]]
note [format "hold TNS at FF     %.1f ps" [total_negative_slack -min -corner ff]]

# SRAM read data to SRAM address, the path that B0 lengthens
if {[llength $sram_paths] > 0} {
  lassign [sram_path_pins] through to
  set paths [find_timing_paths -through $through -to $to -path_delay max -corner ss]
  set worst [get_property [lindex $paths 0] slack]
  note [format "SRAM read to SRAM address slack at SS  %.1f ps (reserve %.0f ps)" $worst $sram_path_reserve]
  report_checks -through $through -to $to -path_delay max -corner ss -fields {fanout cap slew} \
    -format full_clock_expanded > $build_dir/routed_sram_path.rpt
}
close $report

# worst paths at each corner
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  > $build_dir/routed_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
  > $build_dir/routed_hold.rpt
report_clock_skew > $build_dir/routed_clock.rpt
puts "Wrote $report_file"
