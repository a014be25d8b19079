# A buffer between each port and the logic behind it. The scan chains end on
# flops that also feed logic, and the reset synchronizer takes rst_n straight
# from its pin; each such port gets a buffer of its own beside its pin. Clock
# ports are left to the tree.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc port_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[$port getIoType] eq "INPUT"} {
    set bare [lmap iterm $loads {expr {[is_buffer [$iterm getInst]] ? [continue] : $iterm}}]
    if {![llength $bare]} {
      continue
    }
  } else {
    if {$driver eq "" || ([is_buffer [$driver getInst]] && ![llength $loads])} {
      continue
    }
  }

  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set new_net [odb::dbNet_create $block "port_net_$name"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set buffer_output $iterm
    }
  }
  if {[$port getIoType] eq "INPUT"} {
    $buffer_input connect $net
    $buffer_output connect $new_net
    foreach iterm $bare {
      $iterm connect $new_net
    }
  } else {
    $port disconnect
    $port connect $new_net
    $buffer_input connect $net
    $buffer_output connect $new_net
  }
  lassign [port_location $port] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}

# The buffer that the flow put at a port goes beside its pin too, wherever the
# placer left it, so that the wire to the logic lies behind the buffer. A
# timing model puts a port's whole net capacitance on its pin as one figure
# and keeps the wire's delay in its arcs; with the buffer 60 um from rx_rel[27]
# it read that input 5.9 ps worse than the block. Beside the pin, the port's
# net is one short wire and one buffer input.
#
# The port's net is dont_touch from here on, since timing repair removes the
# buffers that it judges unneeded and could leave a port wired straight to its
# logic.
set moved 0
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    lappend others $iterm
  }
  if {[llength $others] != 1} {
    continue
  }
  set inst [[lindex $others 0] getInst]
  if {![is_buffer $inst]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
  if {[$inst isFixed]} {
    continue
  }
  lassign [port_location $port] x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$distance > 5 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}

global_connect
utl::info FLW 955 "$added ports given a buffer of their own"
utl::info FLW 959 "$moved port buffers moved beside their pins"
utl::info FLW 960 "$kept port nets made dont_touch with their buffers"
