# B0 tile: the root of the clock tree beside the clock pin
#
# Sourced by the tree stage once the tree is built. The tree builder put
# the B0 tile's root buffer near the middle of its sinks, about 30 um from
# the clk pin on the north edge, so that whatever drives the pin also drives
# that wire; A0's root stands at the pin. The root is moved to the row under
# the pin, and the stage's legalization that follows places it.

set block [ord::get_db_block]
set port [$block findBTerm clk]
set root ""
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    if {$root ne ""} {
      error "the clk pin drives more than the tree's root"
    }
    set root [$iterm getInst]
  }
}
set pin_box [$port getBBox]
set master [$root getMaster]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
set row_height [$master getHeight]
set y [expr {[[$block getCoreArea] yMax] - $row_height}]
lassign [$root getLocation] old_x old_y
$root setLocation $x $y
puts [format "tile tree: root %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, beside the clk pin" \
  [$root getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
