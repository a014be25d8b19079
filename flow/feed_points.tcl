# Supply feed points on M7 under the bump pads, as the sign-off
# configuration's [power] sources.
# Each rail has bumps on a 50 um grid from the die's origin, VSS at multiples
# of 50 um and VDD 25 um further in both directions, so the two grids are
# offset by half a pitch. A bump's 16 um pad feeds every M7 strap of its rail
# that runs under it, at the bump's height. The bump grid is the chip's and
# runs on past the block's edges, so a pad that crosses the die edge still
# feeds the straps under its part on the die, at the strap's end where the
# bump's centre lies off the die.
# env: DEF, PLATFORM_DIR, OUT

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set pitch 50.0
set pad 16.0
set m7 [[ord::get_db_tech] findLayer M7]

set channel [open $::env(OUT) w]
puts $channel "# Written by flow/feed_points.tcl from the floorplan's M7 straps."
puts $channel "\[power\]"
foreach {net first} {VDD 25.0 VSS 0.0} {
  # M7 straps of the rail: centre x and the extent of their centre line
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set half [expr {([$box xMax] - [$box xMin]) / 2.0}]
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + $half) / $dbu}] [expr {([$box yMax] - $half) / $dbu}]]
    }
  }
  set points {}
  for {set x $first} {$x - $pad / 2 < $die_x} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y - $pad / 2 < $die_y} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) <= $pad / 2 && $y + $pad / 2 >= $low && $y - $pad / 2 <= $high} {
          lappend points [format {["M7", %.3f, %.3f]} $strap_x [expr {min(max($y, $low), $high)}]]
        }
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 930 "no feed points for $net"
  }
  puts $channel "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 931 "$net: [llength $points] feed points on [llength $straps] M7 straps"
}
close $channel
