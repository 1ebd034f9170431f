# Scan flop swap

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin of the same edge, drive and Vt. The
# twins have QN only, so a flop with Q output gets an inverter behind it.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge output drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inverted_net [odb::dbNet_create $block "${name}_qn"]
      [$scan_flop findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}_q_inverter"]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Swapped $swapped flops for scan flops, $inverted of them with an output inverter"

# Every register must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    puts "Not scannable: [$inst getName] ($master_name)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain registers have no scan twin"
}

run_hook scan_swap
save_stage scan_swap
