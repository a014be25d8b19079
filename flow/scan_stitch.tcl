# Scan chains stitched by location after global placement. Chains 0 to 14
# hold the core flops in 15 stripes from west to east, balanced to one flop,
# and chain 15 holds the APB flops. Each chain runs south through the west
# half of its stripe and back north through the east half, so that both of its
# ends lie near the scan pins on the north edge. scan_en reaches its pins
# through the buffer tree that placement's repair has built by then.

set block [ord::get_db_block]
set core_chains 15

source [file join [file dirname [info script]] scan_walk.tcl]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains [scan_domains $block]
set synchronizers [first_stages $domains]
utl::info FLW 921 "[dict size $synchronizers] synchronizer first stages found"

# one chain through a set of flops: south in the west half, north in the east half
proc order_chain {flops synchronizers} {
  set placed [lmap flop $flops {list $flop {*}[center $flop]}]
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  set chain [lmap entry [concat $west $east] {lindex $entry 0}]
  # no chain may end on a synchronizer's first stage
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $synchronizers [lindex $chain $last]]} {
      break
    }
  }
  if {$last < 0} {
    utl::error FLW 922 "a chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $last]
  set chain [lreplace $chain $last $last]
  lappend chain $tail
  return $chain
}

# core stripes, balanced to one flop
set core_flops [lmap entry [lsort -integer -index 1 [lmap flop [dict get $domains clk] {list $flop {*}[center $flop]}]] {lindex $entry 0}]
set count [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $core_chains}]
  lappend chains [order_chain [lrange $core_flops $start [expr {$end - 1}]] $synchronizers]
  set start $end
}
lappend chains [order_chain [dict get $domains pclk] $synchronizers]

# net read by the first flop of a chain: the port's own, or its input buffer's output
proc scan_input_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[$iterm getNet] eq "NULL"} {
          $iterm connect [odb::dbNet_create $block "${name}_buffered"]
        }
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# the chain's end drives the scan output in place of the constant the RTL left there
proc drive_scan_output {block name net} {
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  lassign [expr {$port_net eq "NULL" ? "" : [driver $port_net]}] kind source
  if {$kind eq "iterm" && [is_buffer [$source getInst]]} {
    set input [first_input [$source getInst]]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    if {$port_net ne "NULL"} {
      $port disconnect
    }
    $port connect $net
  }
  # a tie cell left without loads goes
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

set sizes {}
set index 0
foreach chain $chains {
  set previous [scan_input_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_in [$flop findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_qn"]
    }
    set previous [$output getNet]
  }
  drive_scan_output $block "scan_out\[$index\]" $previous
  lappend sizes [llength $chain]
  incr index
}
set core_sizes [lrange $sizes 0 end-1]
utl::info FLW 923 "scan chains: [join $sizes { }] flops (core chains [tcl::mathfunc::min {*}$core_sizes] to [tcl::mathfunc::max {*}$core_sizes])"
