# B0 tile start with a moved pin

read_db $::env(DB_IN)
set block [ord::get_db_block]

# Move the clock pin one M5 track east, which the start check must refuse.
set port [$block findBTerm clk]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$layer getPitch]
set moved [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer {*}$moved
$pin setPlacementStatus FIRM
puts "Moved clk by $shift to $moved on [$layer getName]"

write_db $::env(DB_OUT)
