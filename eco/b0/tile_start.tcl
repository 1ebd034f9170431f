# B0 tile in the A0 floorplan

source flow/common.tcl

# B0 netlist and constraints
read_libraries
read_verilog $build_dir/synth.v
link_design $top_module
session_settings

set db [ord::get_db]
set block [ord::get_db_block]
set physical_types {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set a0_def build/$level/pdn.def
puts "Reading the A0 floorplan from $a0_def"

# Keep the A0 database's floorplan without its netlist: the nets are left
# out, and of the components only the macros, taps and end caps remain.
# The DEF writer puts every component on one line.
set source [open $a0_def]
set kept {}
set components {}
set section ""
while {[gets $source line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (COMPONENTS|NETS)} $line -> ended]} {
    if {$ended eq "COMPONENTS"} {
      lappend kept "COMPONENTS [llength $components] ;" {*}$components $line
    }
    set section ""
    continue
  }
  if {$section eq "NETS"} {
    continue
  }
  if {$section ne "COMPONENTS"} {
    lappend kept $line
    continue
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*;\s*$} $line -> name master_name]} {
    error "unexpected component line in $a0_def: $line"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no LEF for $master_name of $name"
  }
  if {[$master isBlock] || [$master getType] in $physical_types} {
    lappend components $line
  }
}
close $source
set floorplan_def $build_dir/a0_floorplan.def
set output [open $floorplan_def w]
puts $output [join $kept "\n"]
close $output
puts "Wrote $floorplan_def with [llength $components] macros, taps and end caps"

# The reader places only cells that the design has, so create the taps and
# end caps first. Each macro must be in the B0 netlist under its A0 name.
set created 0
foreach line $components {
  regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name
  set master [$db findMaster $master_name]
  if {[$master isBlock]} {
    if {[$block findInst $name] eq "NULL"} {
      error "macro $name of the A0 floorplan is not in the B0 netlist"
    }
    continue
  }
  odb::dbInst_create $block $master $name
  incr created
}
puts "Created $created taps and end caps"

# supply nets and ports, which carry the A0 grid
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set port [odb::dbBTerm_create $net $name]
  $port setSigType $type
  $port setIoType INOUT
}

# die, rows, tracks, pins, placements, blockages and grid
read_def -floorplan_initialize $floorplan_def

# DEF writes every fixed cell as FIXED, so give back the A0 statuses: FIRM
# for the macros, as the floorplan sets them, and LOCKED for the taps and
# end caps, as the tap cell step leaves them.
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    $inst setPlacementStatus FIRM
    incr macros
  } elseif {[$master getType] in $physical_types} {
    $inst setPlacementStatus LOCKED
  }
}

# Every macro, tap and end cap and every port must now be placed.
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [$master getType] in $physical_types) && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] macros, cells or pins are not placed, such as [lrange $unplaced 0 4]"
}
puts "Placed $macros macros, $created taps and end caps and [llength [$block getBTerms]] pins from A0"

run_hook floorplan
save_stage floorplan
