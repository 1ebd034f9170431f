# Synchronizer nets held through global placement

set block [ord::get_db_block]

# Keep the nets between each synchronizer's stages as synthesis left them
# during global placement. Timing-driven placement at the grade's clock
# otherwise buffers them, and the scan stitch then finds no second stage
# behind the first. The global placement hook frees them again.
set held 0
foreach inst [$block getInsts] {
  if {![string match $sync_first_stage [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$cell getMaster] isSequential]} {
      [[$cell findITerm Y] getNet] setDoNotTouch 1
      incr held
    }
  }
  $net setDoNotTouch 1
  incr held
}
puts "held $held synchronizer nets"
