# Clock skew and insertion delay at one corner, on a placed or routed DEF.
# env: DEF, PLATFORM_DIR, SDC, CORNER (SS, TT or FF), SPEF or ESTIMATE=1,
#      optional CLOCKS, INSERTION_CLOCK, SKEW_PS, INSERTION_PS
#
# Latency is the clock's late arrival of the rising edge at each sink, from the
# clock pin, with the SDC's derates taken off, so that skew is max minus min
# within one analysis. Sinks are the clock pins of the flops and memories; clock
# gates are points of the tree, not sinks.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_tree: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "clock_tree: FAIL: missing $path"
    exit 1
  }
  return $path
}

set def [need_file [need DEF]]
set platform [need PLATFORM_DIR]
set sdc [need_file [need SDC]]
set corner [need CORNER]
set clocks [env_or CLOCKS {clk pclk}]
set insertion_clock [env_or INSERTION_CLOCK clk]
set skew_limit [env_or SKEW_PS 80]
set insertion_limit [env_or INSERTION_PS 350]

# views of the corner
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef [need_file $platform/lef/fakeram_256x128.lef]
read_lef [need_file $platform/lef/fakeregfile_128x64.lef]

set libraries {}
foreach vt {LVT SLVT RVT} {
  lappend libraries {*}[lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
}
if {[llength $libraries] == 0} {
  puts "clock_tree: FAIL: no Liberty for corner $corner"
  exit 1
}
# the memories have a typical view only, which every corner takes
lappend libraries [need_file $platform/lib/NLDM/fakeram_256x128.lib] \
  [need_file $platform/lib/NLDM/fakeregfile_128x64.lib]
foreach library $libraries {
  read_liberty $library
}

read_def $def
read_sdc $sdc

# parasitics
if {[env_or ESTIMATE 0]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set spef [need_file [need SPEF]]
  read_spef $spef
  set parasitics "read from [file tail $spef]"
}

unset_timing_derate
set_propagated_clock [all_clocks]

proc arrival {clock pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e20} {
    puts "clock_tree: FAIL: $clock has no arrival at [get_full_name $pin]"
    exit 1
  }
  return $arrival
}

# memory clock pins, which carry no register of their own in the Liberty
set memory_pins {}
foreach block_instance [[ord::get_db_block] getInsts] {
  if {![[$block_instance getMaster] isBlock]} {
    continue
  }
  set instance [get_cells [$block_instance getName]]
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend memory_pins $pin
    }
  }
}

set failed 0
puts "clock_tree: corner $corner, parasitics $parasitics, [file tail $def]"
foreach clock $clocks {
  set flops {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend flops [arrival $clock $pin]
    }
  }
  set memories {}
  foreach pin $memory_pins {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend memories [arrival $clock $pin]
    }
  }
  if {[llength $flops] == 0} {
    puts "clock_tree: FAIL: clock $clock reaches no flop"
    exit 1
  }

  set all [concat $flops $memories]
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$all]
  set skew [expr {$latest - $earliest}]
  set flop_skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
  set line [format "%s: %d flops, %d memory clock pins, latency %.1f to %.1f ps, skew %.1f ps (flops alone %.1f)" \
    $clock [llength $flops] [llength $memories] $earliest $latest $skew $flop_skew]
  if {[llength $memories]} {
    append line [format ", memories %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
  }
  puts "clock_tree: $line"

  if {$skew > $skew_limit} {
    puts [format "clock_tree: FAIL %s %s skew %.1f ps over %s ps" $corner $clock $skew $skew_limit]
    set failed 1
  }
  if {$clock eq $insertion_clock && $latest > $insertion_limit} {
    puts [format "clock_tree: FAIL %s %s insertion %.1f ps over %s ps" $corner $clock $latest $insertion_limit]
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "clock_tree: pass $corner"
