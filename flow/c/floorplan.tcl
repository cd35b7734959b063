source flow/c/settings.tcl
source flow/open.tcl

foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
read_verilog $results/synth/synth.v
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

# MACRO SIZES
set hist [macro u_hist_ram 0]
set orec [macro u_orec_ram 0]
set gain [macro u_gain_ram 0]
set lin [macro u_lin_ram 0]
foreach kind {hist orec gain lin} {
  set master [[set $kind] getMaster]
  set width($kind) [microns [$master getWidth]]
  set height($kind) [microns [$master getHeight]]
}

# CORE SIZE
# The core follows from the synthesized area, grown for scan, tree and repair, at the
# target utilization and aspect ratio. It is widened where the macro rows need more.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]

set west_need [expr {$width(lin) + $macro_halo}]
set east_need [expr {max($width(lin) + $macro_halo, 2 * ($width(gain) + $macro_halo))}]
set stack_height [expr {2 * $height(hist) + $north_channel + 2 * $height(lin) + $south_channel + $height(orec) \
    + 2 * $height(gain) + $gain_channel + 4 * $macro_halo}]
set core_width [expr {max(sqrt($core_area * $aspect_ratio), $west_need + $corridor_width + $east_need + 8 * $site_width)}]
set core_height [expr {max($core_width / $aspect_ratio, $stack_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts "core: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2,\
    [format %.2f $core_width] x [format %.2f $core_height] um"

set x0 $core_margin_x
set y0 $core_margin_y

# DIE LIMIT
set die_area [expr {($core_width + 2 * $x0) * ($core_height + 2 * $y0)}]
puts [format "die: %.2f x %.2f um, %.0f um2, limit %.0f um2" [expr {$core_width + 2 * $x0}] \
    [expr {$core_height + 2 * $y0}] $die_area $die_area_limit]
if {$die_area > $die_area_limit} {
  error [format "die of %.0f um2 over the limit of %.0f um2" $die_area $die_area_limit]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $x0}] [expr {$core_height + 2 * $y0}]] \
  -core_area [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]

# TRACKS
# Pitches of 0.48 in x and 0.42 in y on Metal1 to Metal5 follow the cells' grid, which
# the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Rounds a coordinate to a grid, by floor, ceil or round, forgiving float noise.
proc snap {value origin step mode} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$mode eq "floor" ? $steps + 1e-6 : $mode eq "ceil" ? $steps - 1e-6 : $steps}]
  expr {[tcl::mathfunc::$mode $steps] * $step + $origin}
}

proc row {y mode} {
  global y0 row_height
  snap $y $y0 $row_height $mode
}

# CORRIDOR
# Centred where the rows allow, on the site grid.
set corridor_west [expr {max($west_need, min(($core_width - $corridor_width) / 2, $core_width - $corridor_width - $east_need))}]
set corridor_west [snap $corridor_west 0 $site_width floor]
set corridor_east [expr {$corridor_west + $corridor_width}]
set west_edge [expr {$x0 + $corridor_west - $macro_halo}]
set east_edge [expr {$x0 + $corridor_east + $macro_halo}]
puts "corridor: [format %.2f $corridor_west] to [format %.2f $corridor_east] um from the core's west edge"

# Places a macro at x y, moved onto the site grid away from the corridor, and keeps a
# halo on the sides listed, clipped to the core.
proc place {inst x y orientation halo_sides} {
  global x0 y0 site_width macro_halo core_width core_height corridor_west
  set mode [expr {$x < $x0 + $corridor_west ? "floor" : "ceil"}]
  set x [snap $x $x0 $site_width $mode]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo {0 0 0 0}
  foreach side $halo_sides {
    lset halo [lsearch {west south east north} $side] $macro_halo
  }
  lassign $halo west south east north
  set region [list [expr {max($x0, [microns [$box xMin]] - $west)}] [expr {max($y0, [microns [$box yMin]] - $south)}] \
      [expr {min($x0 + $core_width, [microns [$box xMax]] + $east)}] [expr {min($y0 + $core_height, [microns [$box yMax]] + $north)}]]
  create_blockage -region $region
}

# NORTH STACK
# Row N1 faces south and row N2 north, across the history channel.
set top [expr {$y0 + $core_height}]
set n1 [row [expr {$top - $height(hist)}] floor]
set n2 [row [expr {$n1 - $north_channel - $height(hist)}] floor]
set hist_west [expr {$west_edge - $history_spread - $width(hist)}]
set hist_east [expr {$east_edge + $history_spread}]
place [macro u_hist_ram 0] $hist_west $n1 R0 {west east}
place [macro u_hist_ram 1] $hist_east $n1 R0 {west east}
place [macro u_hist_ram 2] $hist_west $n2 MX {west east south}
place [macro u_hist_ram 3] $hist_east $n2 MX {west east south}

# SOUTH STACK
# Row S1 faces north and row S2 south, across the lane channel. S3 sits back to back
# on S2, so it lies off the rows by the height of a lane memory and the gap.
set s1 $y0
set s2 [row [expr {$s1 + $height(lin) + $south_channel}] ceil]
set s3 [expr {$s2 + $height(lin) + $back_to_back_gap}]
place [macro u_lin_ram 0] [expr {$west_edge - $width(lin)}] $s1 MX {west east}
place [macro u_lin_ram 2] $east_edge $s1 MX {west east}
place [macro u_lin_ram 1] [expr {$west_edge - $width(lin)}] $s2 R0 {west east north}
place [macro u_lin_ram 3] $east_edge $s2 R0 {west east north}
place [macro u_orec_ram 0] [expr {$west_edge - $width(orec)}] $s3 MX {west east north}
place [macro u_orec_ram 1] $east_edge $s3 MX {west east north}

# GAIN CLUSTER
# Centred in the band between the stacks and in the room east of the corridor, so its
# channel opens both onto the corridor and toward the limiter by the east edge.
set band_bottom [expr {$s3 + $height(orec) + $macro_halo}]
set band_top [expr {$n2 - $macro_halo}]
set cluster_height [expr {2 * $height(gain) + $gain_channel}]
set g_low [row [expr {$band_bottom + ($band_top - $band_bottom - $cluster_height) / 2}] round]

# The lower pair's n-well reaches its top edge, which faces the gain channel with no
# halo. The row above must be an N row, whose p-well lies against it, because an FS
# row's n-well there stands 1.17 um off (NW.b1 asks for 1.8 um).
set above [row [expr {$g_low + $height(gain)}] ceil]
if {round(($above - $y0) / $row_height) % 2} {
  set g_low [expr {$g_low + $row_height}]
}
set g_high [row [expr {$g_low + $height(gain) + $gain_channel}] ceil]
set cluster_width [expr {2 * $width(gain) + $gain_gap}]
set g_west [expr {$east_edge + ($x0 + $core_width - $east_edge - $cluster_width) / 2}]
set g_east [expr {$g_west + $width(gain) + $gain_gap}]
place [macro u_gain_ram 0] $g_west $g_high R0 {west east north}
place [macro u_gain_ram 1] $g_east $g_high R0 {west east north}
place [macro u_gain_ram 2] $g_west $g_low MX {west east south}
place [macro u_gain_ram 3] $g_east $g_low MX {west east south}

# CORRIDOR BLOCKAGES
# Between the macro halves of each stack the corridor carries the pass-through bus
# and the stacks' own exits, so no cell is placed there. Its foot and head stay open
# for the two pass-through stages by their pins.
set corridor_x_low [expr {$x0 + $corridor_west}]
set corridor_x_high [expr {$x0 + $corridor_east}]
create_blockage -region [list $corridor_x_low [expr {$y0 + $corridor_foot}] $corridor_x_high [expr {$s3 + $height(orec) + $macro_halo}]]
create_blockage -region [list $corridor_x_low [expr {$n2 - $macro_halo}] $corridor_x_high [expr {$top - $corridor_foot}]]

cut_rows

# PINS
# The chip routes to stepping A's pins, so every signal pin keeps its edge, layer and
# order there. West and east pins keep their place in the band between the stacks as a
# fraction of it, on the Metal3 tracks and at least two tracks apart. South and north
# pins keep their offset in the corridor.
set die_width [expr {$core_width + 2 * $x0}]
set die_height [expr {$core_height + 2 * $y0}]
set corridor_low [expr {$x0 + $corridor_west}]
set placed_pins {}
set last_y [dict create west -1.0 east -1.0]
set file [open flow/c/pin_order.txt]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line edge name layer fraction pin_width pin_height
  if {$edge in {west east}} {
    set y [snap [expr {$band_bottom + $fraction * ($band_top - $band_bottom)}] 0 0.42 round]
    set y [expr {max($y, [dict get $last_y $edge] + 0.84)}]
    dict set last_y $edge $y
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  } else {
    set x [snap [expr {$corridor_low + $fraction * $corridor_width}] 0 $site_width round]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  }
  if {$y < 0.0 || $y > $die_height || $x < 0.0 || $x > $die_width} {
    error "pin $name falls outside the die at $x $y"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height] -force_to_die_boundary
  lappend placed_pins $name
}
close $file
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [$port getName] ni $placed_pins} {
    error "port [$port getName] has no place in flow/c/pin_order.txt"
  }
}
puts "pins: [llength $placed_pins] in stepping A's order"

source flow/scan_swap.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
