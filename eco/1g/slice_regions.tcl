# West-port slice regions of the grade's top

# Hold each group's registers inside its box. The regions are inclusive, so
# other cells may share them, and the placer and legalizer keep the group
# inside.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach {name box patterns} $place_regions {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  set group [odb::dbGroup_create $region $name]

  # add the matching registers
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name holds no register of $patterns"
  }
  puts "region $name: $count registers in $box um"
}
