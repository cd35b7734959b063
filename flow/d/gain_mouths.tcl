# The soft blockages at the gain channel's mouths: where the channel opens toward the
# corridor, and where it meets the passage between the two macros of each row.
proc gain_mouths {} {
  global gain_mouth_depth
  set depth [expr {round($gain_mouth_depth * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set upper_west [[macro u_gain_ram 0] getBBox]
  set upper_east [[macro u_gain_ram 1] getBBox]
  set lower_west [[macro u_gain_ram 2] getBBox]
  set lower_east [[macro u_gain_ram 3] getBBox]
  set low [$lower_west yMax]
  set high [$upper_west yMin]
  list \
    [list [expr {[$lower_west xMin] - $depth}] $low [expr {[$lower_west xMin] + $depth}] $high] \
    [list [expr {[$lower_west xMax] - $depth}] [expr {$low - $depth}] [expr {[$lower_east xMin] + $depth}] [expr {$low + $depth}]] \
    [list [expr {[$upper_west xMax] - $depth}] [expr {$high - $depth}] [expr {[$upper_east xMin] + $depth}] [expr {$high + $depth}]]
}
