# Synchronizer nets of the grade's top

# free the nets that the power grid hook held
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "freed $freed synchronizer nets"
