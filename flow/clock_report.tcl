# Clock arrivals at the registers, corner by corner, and the registers on port
# paths against the mean arrival of their clock. Shared by the clock tree
# stage and the stage reports.

# names of the block masters (memories)
proc block_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# {pin {early late}} of the rising edge at each clock pin of a clock, for the
# registers or, with memories 1, for the memories; clock gates are points of
# the tree, not sinks
proc clock_sink_arrivals {clock corner {memories 0}} {
  set blocks [block_masters]
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set ref [get_property [$pin instance] ref_name]
    if {[string match ICG* $ref] || ($ref in $blocks) != $memories} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# registers that an input port reaches or that reach an output port, each
# with the clock pin that clocks it
proc port_registers {} {
  set blocks [block_masters]
  set found {}
  set inputs [all_inputs -no_clocks]
  set enables [get_ports {scan_en scan_mode}]
  set inputs [concat [lmap port $inputs {expr {$port in $enables ? [continue] : $port}}] $enables]
  foreach port $inputs {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[catch {$pin instance} cell] || [get_property $cell ref_name] in $blocks} {
        continue
      }
      if {![dict exists $found [get_full_name $cell]]} {
        dict set found [get_full_name $cell] [get_full_name $port]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[catch {$pin instance} cell] || [get_property $cell ref_name] in $blocks} {
        continue
      }
      if {![dict exists $found [get_full_name $cell]]} {
        dict set found [get_full_name $cell] [get_full_name $port]
      }
    }
  }
  return $found
}

# mean of early and late arrival of the rising edge at a clock pin, or ""
proc clock_pin_arrival {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Writes latency, skew and the port registers' offsets for each clock and
# corner; returns {corner clock worst_port_offset} triples.
proc report_clock_tree {report title {window 30.0}} {
  set channel [open $report w]
  puts $channel $title
  set ports [port_registers]
  set worst {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach clock [lmap found [all_clocks] {get_name $found}] {
      set arrivals [clock_sink_arrivals $clock $corner]
      if {![dict size $arrivals]} {
        puts $channel "$corner $clock: no register arrivals"
        continue
      }
      set late [lmap {pin times} $arrivals {lindex $times 1}]
      set middle [lmap {pin times} $arrivals {expr {([lindex $times 0] + [lindex $times 1]) / 2}}]
      set center [mean $middle]
      puts $channel [format "%s %s: %d registers, latency %.1f to %.1f ps (late), skew %.1f ps, mean arrival %.1f ps" \
        $corner $clock [dict size $arrivals] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $center]
      set memories [clock_sink_arrivals $clock $corner 1]
      if {[dict size $memories]} {
        set offsets [lmap {pin times} $memories {expr {([lindex $times 0] + [lindex $times 1]) / 2 - $center}}]
        puts $channel [format "  %d memory clock pins, %+.1f to %+.1f ps from the registers' mean" \
          [dict size $memories] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }

      set outside {}
      set largest 0.0
      set count 0
      dict for {pin times} $arrivals {
        set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {![dict exists $ports $cell]} {
          continue
        }
        incr count
        set offset [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $center}]
        set largest [expr {max($largest, abs($offset))}]
        if {abs($offset) > $window} {
          lappend outside [list $offset $pin [dict get $ports $cell]]
        }
      }
      puts $channel [format "  %d port registers, largest offset %.1f ps, %d outside %.0f ps" \
        $count $largest [llength $outside] $window]
      foreach entry [lrange [lsort -real -index 0 $outside] 0 19] {
        puts $channel [format "    %+7.1f %s (%s)" {*}$entry]
      }
      lappend worst [list $corner $clock $largest]
    }
  }
  close $channel
  return $worst
}
