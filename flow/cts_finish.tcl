# After the tree: memories on the register tree, constraints against the
# built tree, then setup and hold repair at both corners.

source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf nets of a tree: those at register clock pins that reach the clock's
# source through buffers and inverters alone, by their drivers; leaves behind
# a clock gate are left out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc reaches_source {net source} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $source} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      return 0
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc tree_leaves {block source} {
  set leaves {}
  set checked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL" || [dict exists $checked [$net getName]]} {
        continue
      }
      dict set checked [$net getName] 1
      set driver [driver_of $net]
      if {$driver ne "" && [$net getName] ne $source && [reaches_source $net $source]} {
        dict set leaves [$net getName] $driver
      }
    }
  }
  return $leaves
}

# memory clock buffers
# A memory clock pin loads as much as fifty register clock pins, so each pin
# gets a buffer of its own, of the kind and size of the nearest leaf buffer
# and fed from that buffer's input, beside the pin. The memory then sees about
# the registers' latency and the leaf keeps its own.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {![info exists leaves_of($net_name)]} {
    set leaves_of($net_name) [tree_leaves $block $net_name]
    if {![dict size $leaves_of($net_name)]} {
      utl::error FLW 951 "no leaf nets found in the tree of $net_name"
    }
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [center_of [$iterm getBBox]] pin_x pin_y

  set nearest ""
  dict for {leaf driver} $leaves_of($net_name) {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $driver
      set best_distance $distance
    }
  }
  set parent [[lindex [lmap other [$nearest getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0] getNet]

  # the buffer stands 2 um off the memory's edge at the pin
  set box [$inst getBBox]
  set gap [expr {2 * $dbu}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [[$nearest getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  foreach other [$buffer getITerms] {
    if {[$other isInputSignal]} {
      $other connect $parent
    } elseif {[$other isOutputSignal]} {
      $other connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 [format "%s/%s: %s on %s, beside %s" $inst_name $pin_name [$buffer getName] \
    [$parent getName] [$nearest getName]]
  incr index
}
global_connect

# branch balance
# The builder makes the trees below the taps and the clock gates one by one.
# Each branch whose registers' mean arrival at the slow corner lies over 8 ps
# before that of the latest branch, as built, gets a buffer in front of its
# head, round by round, until all lie within 8 ps of it; a buffer adds about
# 17 ps there. The trunk's cells and nets are kept as built, so each edit
# lifts that for the two that it changes.
set core_clock [get_name [lindex [all_clocks] 0]]
foreach clock [all_clocks] {
  if {[llength [all_registers -clock $clock]] > [llength [all_registers -clock $core_clock]]} {
    set core_clock [get_name $clock]
  }
}
set blocks [block_masters]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]

proc branch_mean {head clock corner blocks} {
  set output [get_pins -of_objects [get_cells $head] -filter "direction == output"]
  set times {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if {[catch {$pin instance} cell] || [get_property $cell ref_name] in $blocks} {
      continue
    }
    set time [clock_pin_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  mean $times
}

set delays 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach head $::clock_heads {
    dict set means $head [branch_mean $head $core_clock slow $blocks]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  utl::info FLW 964 "branch means, round $round: [join [lmap {head time} $means {format %s=%.1f $head $time}] {, }]"
  set early [dict filter $means script {head time} {expr {$latest - $time > 8.0}}]
  if {![dict size $early]} {
    break
  }
  foreach head [dict keys $early] {
    set inst [$block findInst $head]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ($input eq "" || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        set input $iterm
      }
    }
    set feed [$input getNet]
    unset_dont_touch [list $head [$feed getName]]
    set delay [odb::dbInst_create $block $delay_master "clkbuf_delay_$delays"]
    set net [odb::dbNet_create $block "clkbuf_delay_${delays}_net"]
    $net setSigType CLOCK
    foreach iterm [$delay getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $feed
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $input connect $net
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set_dont_touch [list $head [$feed getName] "clkbuf_delay_$delays" "clkbuf_delay_${delays}_net"]
    incr delays
  }
}
utl::info FLW 965 "$delays buffers in front of the branches"
detailed_placement

# constraints again, with the port delays against the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree_built.rpt "clock tree as built, memories hung on, before repair"
utl::info FLW 953 [format "after the tree: wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.rpt "clock tree after setup and hold repair"
foreach corner {slow fast} {
  utl::info FLW 954 [format "after repair, %s corner: wns %.1f ps, tns %.1f ps, hold wns %.1f ps, hold tns %.1f ps" \
    $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
