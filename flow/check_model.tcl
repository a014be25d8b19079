# Port timing of the flat block against a wrapper that holds its Liberty
# model, at one corner: the block step first, then the wrapper step.
# env: STEP (block or wrapper), CORNER, PLATFORM_DIR, SDC, FIGURES, WRAPPER,
#      DEF and SPEF for the block, LEF, LIB, REPORT and TOLERANCE_PS for the wrapper

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set step $::env(STEP)

# port groups: direction, ports, and whether the model must match the block.
# The resets are bounded by set_max_delay -ignore_clock_latency, which leaves
# the capture clock's latency out of the block's own check; the model's arcs
# count from the clock pin and carry it, so they read that latency better.
set groups {
  rx       in  {rx_valid rx_start rx_data[*] rx_rel[*]}     1
  tx       out {tx_valid tx_start tx_data[*]}               1
  apb_in   in  {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]} 1
  apb_out  out {apb_rdata[*] apb_ready apb_slverr}          1
  scan_in  in  {scan_en scan_in[*]}                         1
  scan_out out {scan_out[*]}                                1
  rst_n    in  {rst_n}                                      0
  presetn  in  {presetn}                                    0
}

# worst slack of the paths from or to a port group, "" where none is timed
proc worst_slack {direction names side} {
  set ports [get_ports $names]
  set endpoint [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $endpoint $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc group_slacks {groups} {
  set found {}
  foreach {group direction names judged} $groups {
    dict set found $group [list [worst_slack $direction $names max] [worst_slack $direction $names min]]
  }
  return $found
}

# cells of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach vt {LVT SLVT RVT} {
  foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $library
  }
}

if {$step eq "block"} {
  # the memories have a typical view only, which every corner takes
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  set slacks [group_slacks $groups]

  # The port delays count from the register that at_mean_arrival picks, at
  # its late arrival for setup and its early one for hold.
  set clocks {}
  foreach clock {clk pclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    dict set clocks $clock [list [mean_clock_arrival $clock] \
      [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
  }
  set channel [open $::env(FIGURES) w]
  puts $channel [list set block_slacks $slacks]
  puts $channel [list set clock_figures $clocks]
  close $channel

  # wrapper with the block's ports, one bus for each name
  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $widths $name] || $index > [lindex [dict get $widths $name] 1]} {
      dict set widths $name [list $direction $index]
    }
  }
  set names [lsort [dict keys $widths]]
  set channel [open $::env(WRAPPER) w]
  puts $channel "module fecd_wrapper ([join $names {, }]);"
  foreach name $names {
    lassign [dict get $widths $name] direction index
    puts $channel [expr {$index < 0 ? "  $direction $name;" : "  $direction \[$index:0\] $name;"}]
  }
  puts $channel "  fecd u_fecd ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
  exit
}

# wrapper from the abstract and the model
read_lef $::env(LEF)
read_liberty $::env(LIB)
read_verilog $::env(WRAPPER)
link_design fecd_wrapper
source $::env(FIGURES)

# The wrapper has no registers of its own, so the port delays of clk and pclk
# take the reference register's arrival that the block step measured: late
# for -max, early for -min. The clocks stay propagated, because with ideal
# clocks the timer offsets the model's arcs by its clock tree delays.
namespace eval ::budget {}
foreach command {set_input_delay set_output_delay} {
  rename $command ::budget::$command
  interp alias {} $command {} shifted_delay $command
}
proc shifted_delay {command args} {
  set clock [lindex $args [lsearch -exact $args -clock]+1]
  set sides [lmap side {-min -max} {expr {$side in $args ? $side : [continue]}}]
  if {![dict exists $::clock_figures $clock] || [llength $sides] != 1} {
    error "$command: expected -clock clk or pclk and one of -min and -max in '$args'"
  }
  lassign [dict get $::clock_figures $clock] mean early late
  set arrival [expr {$sides eq "-max" ? $late : $early}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set delay [expr {[lindex $args end-1] + $sign * $arrival}]
  uplevel 1 [list ::budget::$command {*}[lreplace $args end-1 end-1 $delay]]
}
read_sdc $::env(SDC)
set_propagated_clock [get_clocks {clk pclk}]

set wrapper_slacks [group_slacks $groups]

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

proc difference {model block} {
  expr {$model eq "" || $block eq "" ? "-" : [format %+.1f [expr {$model - $block}]]}
}

# a judged figure misses when it differs by more than the tolerance, or is
# not timed on both sides
proc misses {model block tolerance} {
  expr {$model eq "" || $block eq "" || abs($model - $block) > $tolerance}
}

set tolerance $::env(TOLERANCE_PS)
set lines [list "corner $corner, worst slack in ps, the flat block against a wrapper of its model"]
foreach clock {clk pclk} {
  lassign [dict get $clock_figures $clock] mean early late
  lappend lines [format "%s: mean arrival %.1f ps, reference register %.1f to %.1f ps" $clock $mean $early $late]
}
lappend lines [format "%-9s %9s %9s %7s   %9s %9s %7s" group "setup" "model" "diff" "hold" "model" "diff"]
set failed {}
foreach {group direction names judged} $groups {
  lassign [dict get $block_slacks $group] block_setup block_hold
  lassign [dict get $wrapper_slacks $group] model_setup model_hold
  set line [format "%-9s %9s %9s %7s   %9s %9s %7s" $group \
    [figure $block_setup] [figure $model_setup] [difference $model_setup $block_setup] \
    [figure $block_hold] [figure $model_hold] [difference $model_hold $block_hold]]
  if {!$judged} {
    append line "   not judged"
  } elseif {[misses $model_setup $block_setup $tolerance] || [misses $model_hold $block_hold $tolerance]} {
    append line "   FAIL"
    lappend failed $group
  }
  lappend lines $line
}
if {[llength $failed]} {
  lappend lines "check-model: FAIL $corner, [join $failed {, }] beyond $tolerance ps"
} else {
  lappend lines "check-model: pass $corner, every judged group within $tolerance ps"
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {[llength $failed]} {
  exit 1
}
