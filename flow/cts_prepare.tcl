# Before the tree builder: memory clock pins off the clock nets, buffers at
# the ports, and the core clock's own trunk and H-tree, whose four taps and
# the clock gates' outputs are the nets that the builder then works on.

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}

# memory clock pins
# They leave the clock nets, so that the builder does not give the memories a
# tree of their own, which clocked them far from the registers.
# cts_finish.tcl hangs them on the register tree.
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_nets} {
      lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 950 "[llength $::detached_clock_pins] memory clock pins detached from the clock nets"

source [file join [file dirname [info script]] port_buffers.tcl]

# core clock sinks
# The clock with the most pins is the core clock. Its registers go to the
# taps; its clock gates hang on the H-tree's root.
set core_net ""
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$core_net eq "" || [llength [$net getITerms]] > [llength [$core_net getITerms]]} {
    set core_net $net
  }
}
set core_port [lindex [$core_net getBTerms] 0]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]
}

set registers {}
set gates {}
set gated_points {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    set output [$inst findITerm GCLK]
    set points [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? [center [$load getInst]] : [continue]}}]
    lappend gates [list $iterm [centroid $points]]
    lappend gated_points {*}$points
  } else {
    lappend registers [list $iterm {*}[center $inst]]
  }
}
set all_points [concat [lmap entry $registers {lrange $entry 1 2}] $gated_points]
lassign [centroid $all_points] root_x root_y
utl::info FLW 956 [format "%s: %d registers on the taps, %d clock gates with %d registers, centroid %.1f %.1f um" \
  [$core_net getName] [llength $registers] [llength $gates] [llength $gated_points] \
  [expr {$root_x / double($::dbu)}] [expr {$root_y / double($::dbu)}]]

# places clear of the memories
# A point inside a memory or its 2 um halo moves to the nearest side.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {2 * $::dbu}]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

# one buffer of the trunk or H-tree, driving a new net
proc tree_buffer {block master name input x y} {
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# trunk
# From the clock pin west along the north edge, clear of the metadata
# columns, then south to the centroid, with a buffer at the pin and every
# 90 um or less. The wide wires on M6 and M7 take a few picoseconds over that
# length, so fewer and larger buffers give the shorter trunk. Every clock
# buffer is SLVT: with LVT the latest register sat 23 ps past the insertion
# budget of 350 ps.
set trunk_master [$db findMaster BUFx24_ASAP7_75t_SL]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
set box [[lindex [$core_port getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {[$box yMin] - 2 * $::dbu}]
set corner_y [expr {$pin_y - 8 * $::dbu}]
set path [list [list $pin_x $pin_y] [list $pin_x $corner_y] [list $root_x $corner_y] [list $root_x $root_y]]
set length 0
for {set leg 1} {$leg < [llength $path]} {incr leg} {
  lassign [lindex $path [expr {$leg - 1}]] x0 y0
  lassign [lindex $path $leg] x1 y1
  set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil($length / (90.0 * $::dbu)))}]
set step [expr {$length / double($stages)}]

proc along {path distance} {
  for {set leg 1} {$leg < [llength $path]} {incr leg} {
    lassign [lindex $path [expr {$leg - 1}]] x0 y0
    lassign [lindex $path $leg] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $span || $leg == [llength $path] - 1} {
      set share [expr {$span > 0 ? min(1.0, $distance / double($span)) : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $span}]
  }
}

set ::clock_tree_nets {}
set ::clock_tree_insts {}
set net $core_net
for {set stage 0} {$stage < $stages} {incr stage} {
  lassign [along $path [expr {$stage * $step}]] x y
  set net [tree_buffer $block $trunk_master "clkbuf_trunk_$stage" $net $x $y]
  lappend ::clock_tree_nets [$net getName]
  lappend ::clock_tree_insts "clkbuf_trunk_$stage"
}
set root [tree_buffer $block $root_master clkbuf_htree_root $net $root_x $root_y]
lappend ::clock_tree_nets [$root getName]
lappend ::clock_tree_insts clkbuf_htree_root

# H-tree
# The registers split at their median x, and each half at its median y, into
# four taps of equal count. Each half has an arm buffer midway between its two
# taps, and each tap a buffer at the centroid of its registers.
set by_x [lsort -integer -index 1 $registers]
set half [expr {[llength $by_x] / 2}]
set groups {}
foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
  set by_y [lsort -integer -index 2 $side]
  set middle [expr {[llength $by_y] / 2}]
  lappend groups [lrange $by_y 0 [expr {$middle - 1}]] [lrange $by_y $middle end]
}
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set arm_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set ::clock_heads {}
set tap_nets {}
foreach arm {0 1} {
  set pair [lrange $groups [expr {2 * $arm}] [expr {2 * $arm + 1}]]
  set centers [lmap group $pair {centroid [lmap entry $group {lrange $entry 1 2}]}]
  lassign [centroid $centers] arm_x arm_y
  set arm_net [tree_buffer $block $arm_master "clkbuf_htree_arm_$arm" $root $arm_x $arm_y]
  lappend ::clock_tree_nets [$arm_net getName]
  lappend ::clock_tree_insts "clkbuf_htree_arm_$arm"
  foreach group $pair center $centers {
    set tap [expr {[llength $tap_nets]}]
    set tap_net [tree_buffer $block $tap_master "clkbuf_tap_$tap" $arm_net {*}$center]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    lappend ::clock_tree_insts "clkbuf_tap_$tap"
    lappend ::clock_heads "clkbuf_tap_$tap"
    utl::info FLW 957 [format "tap %d: %d registers at %.1f %.1f um" $tap [llength $group] \
      [expr {[lindex $center 0] / double($::dbu)}] [expr {[lindex $center 1] / double($::dbu)}]]
  }
}

# clock gates on the root
# Each gate moves to the centroid of its registers and takes the clock from
# the root, so that its own tree starts about as early as the taps'.
set gated_nets {}
foreach entry $gates {
  lassign $entry iterm center
  set inst [$iterm getInst]
  $iterm disconnect
  $iterm connect $root
  lassign [clear_of_macros {*}$center] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  lappend ::clock_heads [$inst getName]
}

# trunk and H-tree nets at twice the width and spacing, kept as built
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $::clock_tree_nets {
  assign_ndr -ndr clock_trunk -net $name
}
detailed_placement
set_dont_touch [concat $::clock_tree_nets $::clock_tree_insts]

# the builder works below the taps and the clock gates, and on the other clocks
set other_nets [lmap name $clock_nets {expr {$name eq [$core_net getName] ? [continue] : $name}}]
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets $gated_nets $other_nets] -max_skew $::env(CTS_MAX_SKEW) \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL]
utl::info FLW 958 [format "trunk of %d buffers over %.0f um, trees on %s" $stages \
  [expr {$length / double($::dbu)}] [join [concat $tap_nets $gated_nets $other_nets] {, }]]
