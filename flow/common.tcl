# Layout session setup

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
# BUILD_DIR places a revision's layout in a folder of its own.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set constraints constraints/$level.func.sdc

source $flow_dir/platform.tcl
source $flow_dir/$level.cfg.tcl


# Folder of each hardened partition's layout and views. PARTITION_DIRS
# names others, as for a top built with another revision's partitions.
proc partition_dir {block} {
  if {[info exists ::env(PARTITION_DIRS)] && [dict exists $::env(PARTITION_DIRS) $block]} {
    return [dict get $::env(PARTITION_DIRS) $block]
  }
  return build/$block
}

# Each hardened partition's supply metal past its outline (its views'
# .overhang list, from views.tcl) becomes routing obstructions of this
# level at every instance of the partition, so that the router keeps its
# spacing to them.
proc overhang_obstructions {} {
  global partitions
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set scale [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $partitions $master] < 0} {
      continue
    }
    set file [partition_dir $master]/views/$master.overhang
    if {![file exists $file]} {
      error "overhang_obstructions: $file is missing"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] ox oy
    set orient [$inst getOrient]
    set source [open $file]
    foreach line [split [read $source] "\n"] {
      if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
      }
      if {[llength $line] != 5} {
        error "overhang_obstructions: $file: unread line: $line"
      }
      lassign $line name x0 y0 x1 y1
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "overhang_obstructions: $file: no layer $name"
      }
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}] x0 y0 x1 y1
      switch $orient {
        R0 { }
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}] [expr {$height - $y1}] [expr {$height - $y0}]] x0 x1 y0 y1
        }
        default { error "overhang_obstructions: [$inst getName] is placed $orient" }
      }
      odb::dbObstruction_create $block $layer [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]
      incr count
    }
    close $source
  }
  puts "overhang obstructions: $count shapes of the partitions' supply metal past their outlines"
}

# Read the kit, the SRAMs and any hardened partitions for both corners.
proc read_libraries {} {
  global tech_lef cell_lefs sram_lefs sram_libs partitions
  define_corners ss ff
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach block $partitions {
    read_lef [partition_dir $block]/views/$block.lef
  }
  foreach corner {ss ff} {
    foreach lib [corner_libs [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach lib $sram_libs {
      read_liberty -corner $corner $lib
    }
    foreach block $partitions {
      read_liberty -corner $corner [partition_dir $block]/views/${block}_$corner.lib
    }
  }
}

# Extract the wires of the loaded database into SPEF and time with them,
# for every corner of the session or those named.
proc extract_wires {spef {corners {}}} {
  global rcx_rules
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  if {[llength $corners] == 0} {
    read_spef $spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}

# The output pin that drives a net, or "" for a net driven from a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Settings that the database does not keep.
proc session_settings {} {
  global constraints rc_script dont_use_cells dont_use_exceptions
  read_sdc $constraints
  source $rc_script
  set_dont_use $dont_use_cells
  if {[info exists dont_use_exceptions]} {
    unset_dont_use $dont_use_exceptions
  }
}

# Options of every hold repair: the setup slack that it keeps in hand where
# a level's settings name one (hold_setup_margin, in ps). Without it hold
# repair may take a path's setup slack down to 0, and where the same pin
# ends a port's hold path and a late setup path, it pads that pin rather
# than the port's own branch.
proc hold_repair_options {} {
  if {[info exists ::hold_setup_margin]} {
    return [list -setup_margin $::hold_setup_margin]
  }
  return {}
}

# Time scan shift beside the functional mode, for the repairs of the stages
# that call this right after loading. The functional constraints hold
# scan_en at 0, and the shift constraints time it to every scan flop and
# clock gate, so hold repair then sees its paths too. The functional mode is
# read again by name, with the same constraints, since naming a mode drops
# what was read without one.
proc add_shift_mode {} {
  global constraints sram_libs partitions
  read_sdc -mode func $constraints
  set_propagated_clock [all_clocks]
  read_sdc -mode shift [string map {.func.sdc .shift.sdc} $constraints]
  foreach corner {ss ff} {
    set libs [concat [corner_libs [string toupper $corner]] $sram_libs]
    foreach block $partitions {
      lappend libs [partition_dir $block]/views/${block}_$corner.lib
    }
    define_scene shift_$corner -mode shift -liberty $libs
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  set ::shift_scenes {shift_ss shift_ff}
}

proc routing_layers {} {
  global top_layer
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# Stages behind the clock tree read the constraints with the tree built, so
# that the port budgets count from the tree's mean arrival.
set tree_stages {cts global_route routed final}

proc load_stage {stage} {
  global build_dir tree_stages
  puts "Loading $build_dir/$stage.odb"
  read_libraries
  read_db $build_dir/$stage.odb
  if {$stage in $tree_stages} {
    set ::clock_tree_built 1
  }
  session_settings
  if {$stage in $tree_stages} {
    set_propagated_clock [all_clocks]
  }
  routing_layers
}

proc save_stage {stage} {
  global build_dir
  puts "Writing $build_dir/$stage.odb and $stage.def"
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Source an optional hook from the folder that the make include names.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    puts "Running hook $hook"
    uplevel #0 [list source $hook]
  }
}

# Find one instance by its master and a component of its hierarchical name,
# which may carry the RTL's u_ prefix.
proc find_instance {master component} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "(^|\[./\])(u_)?${component}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master instance under $component, found [llength $found]"
  }
  return [lindex $found 0]
}

# Read data pins of the control store and address pins of every SRAM, for
# the path that the next revision lengthens.
proc sram_path_pins {} {
  global sram_paths
  lassign $sram_paths source_masters read_pins target_masters address_pins
  set through {}
  set to {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set pin_path [string map {[ \\[ ] \\]} [$inst getName]/$pin]
      if {$master_name in $source_masters && [string match $read_pins $pin]} {
        lappend through {*}[get_pins $pin_path]
      }
      if {$master_name in $target_masters && [string match $address_pins $pin]} {
        lappend to {*}[get_pins $pin_path]
      }
    }
  }
  if {[llength $through] == 0 || [llength $to] == 0} {
    error "no SRAM read or address pins found for $sram_paths"
  }
  return [list $through $to]
}

# Nets that lie both in the fan-out of the control store's read data and in
# the fan-in of the SRAM address pins, through logic alone. Hold repair must
# leave them alone.
proc sram_path_nets {} {
  global sram_paths
  lassign $sram_paths source_masters read_pins target_masters address_pins
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  set front {}
  set back {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$master_name in $source_masters && [string match $read_pins $pin]} {
        lappend front $net
      }
      if {$master_name in $target_masters && [string match $address_pins $pin]} {
        lappend back $net
      }
    }
  }

  # forward through logic cells from the read data
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $forward [$net getName]]} {
      continue
    }
    dict set forward [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }

  # backward through logic cells from the address pins
  while {[llength $back] > 0} {
    set net [lindex $back end]
    set back [lrange $back 0 end-1]
    if {[dict exists $backward [$net getName]]} {
      continue
    }
    dict set backward [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend back [$input getNet]
        }
      }
    }
  }

  set nets {}
  dict for {name net} $forward {
    if {[dict exists $backward $name]} {
      lappend nets $net
    }
  }
  return $nets
}

# Hold or free nets for the repairs that follow.
proc hold_nets {nets held} {
  foreach net $nets {
    $net setDoNotTouch $held
  }
}

# Bound the SRAM address paths to the period less their reserve and the
# repair margin. The bound lasts for this session only.
proc limit_sram_paths {} {
  global sram_paths sram_path_reserve sram_path_repair_margin
  if {[llength $sram_paths] == 0} {
    return
  }
  lassign [sram_path_pins] through to
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {$period - $sram_path_reserve - $sram_path_repair_margin}] -through $through -to $to
}
