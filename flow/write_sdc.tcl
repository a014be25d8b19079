# Plain constraints of one mode and its corners for the views: the project's SDC is read on
# the final layout with the given corners and their parasitics, each constraint is
# written back as it was given, and the port delays name the reference pin
# that the mean-arrival helper chose.
# env: DEF, PLATFORM_DIR, CORNERS, SPEF_STEM, SDC, OUT

set platform $::env(PLATFORM_DIR)
set corners $::env(CORNERS)

# The session holds the corners given, and the helper picks the register whose
# arrival lies nearest the mean at them. make views gives one corner a file, as
# the port check and sign-off time one corner a session.
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT RVT} {
    foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  # the memories have a typical view only, which every corner takes
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
}

# The views carry the signed-off form: scan_en under case analysis in the
# functional mode, and a driving cell on every input.
unset -nocomplain ::env(FECD_SCAN_EN_FREE) ::env(FECD_NO_DRIVING_CELL)
set ::clock_tree_built 1

# record of each constraint: the line of the SDC that gave it, the command
# and its arguments
namespace eval plain {
  variable recorded {}
}
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_timing_derate
  set_case_analysis set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_ideal_network
  set_units set_operating_conditions group_path
}

# Each constraint command is traced rather than wrapped, because the timer
# reads the SDC's file and line of an exception from the call frames. Only a
# command on a line of the SDC itself is recorded. The helper sets the clocks
# propagated from inside its own procedures, and the clocks are written
# propagated below, so that call is left out; any other constraint that a
# procedure sets would be lost, and stops the script.
set sdc [file normalize $::env(SDC)]
proc plain::record {command_line operation} {
  set command [lindex $command_line 0]
  if {[info level] > 1} {
    if {$command eq "set_propagated_clock"} {
      return
    }
    error "write_sdc: $command is called from the procedure '[lindex [info level -1] 0]', which this script cannot write out"
  }
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source"} {
      break
    }
  }
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::sdc} {
    error "write_sdc: $command comes from outside $::sdc, which may source no constraints of its own"
  }
  lappend plain::recorded [list [dict get $frame line] $command [lrange $command_line 1 end]]
}

# The SDC is sourced, as sign-off reads it.
foreach command $constraint_commands {
  trace add execution ::$command enter plain::record
}
source $sdc
foreach command $constraint_commands {
  trace remove execution ::$command enter plain::record
}

# every port's name, for the bus patterns
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

# One query for each kind of object in a list. A list that holds every bit
# of a bus names it as BUS[*].
proc object_names {type objects} {
  set names {}
  foreach object $objects {
    set name [get_full_name $object]
    if {$type eq "LibertyCell"} {
      set name */[get_name $object]
    }
    if {$name ni $names} {
      lappend names $name
    }
  }
  if {$type ne "Port"} {
    return $names
  }
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict incr bits $bus
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict get $bits $bus] == [dict get $::bus_widths $bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $written} {
      lappend written $name
    }
  }
  return $written
}

proc plain_word {word} {
  set queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells}
  if {[regexp {^[-\w.+]+$} $word] && ![regexp {_p_\w+$} $word]} {
    return $word
  }
  if {[llength $word] == 0 || ![regexp {^(_[0-9a-f]+_p_\w+\s*)+$} $word]} {
    return [list $word]
  }
  set kinds {}
  foreach object $word {
    dict lappend kinds [sta::object_type $object] $object
  }
  set parts {}
  dict for {type objects} $kinds {
    if {![dict exists $queries $type]} {
      error "write_sdc: no query for an object of type $type"
    }
    set names [object_names $type $objects]
    foreach name $names {
      if {[regexp {[\s{}]} $name]} {
        error "write_sdc: cannot write the name '$name' in braces"
      }
    }
    set query "[dict get $queries $type] {[join $names]}"

    # The written query must find exactly the objects that it stands for, or
    # every copy of a library cell.
    set found [uplevel #0 $query]
    foreach object $objects {
      if {$object ni $found} {
        error "write_sdc: '$query' misses [get_full_name $object]"
      }
    }
    if {$type ne "LibertyCell" && [llength [lsort -unique $found]] != [llength [lsort -unique $objects]]} {
      error "write_sdc: '$query' finds more than the constraints named"
    }
    lappend parts "\[$query\]"
  }
  return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
}

# The written SDC follows the project's SDC paragraph by paragraph, with its
# comments, and leaves out every paragraph whose commands set nothing.
set channel [open $sdc]
set source_lines [split [read $channel] "\n"]
close $channel

set commands_at {}
foreach entry $plain::recorded {
  lassign $entry line command arguments
  dict lappend commands_at $line "$command [join [lmap word $arguments {plain_word $word}]]"
}

set clock_lines [lmap entry $plain::recorded {
  expr {[lindex $entry 1] in {create_clock create_generated_clock} ? [lindex $entry 0] : [continue]}
}]
set clocks_end [tcl::mathfunc::max {*}$clock_lines]
set propagated [lmap clock [all_clocks] {expr {[$clock is_propagated] ? [get_full_name $clock] : [continue]}}]
set references_named 0

set paragraphs {}
set paragraph {}
set written 0
set code 0
set clocks_pending 0
set number 0
foreach text [concat $source_lines {{}}] {
  incr number
  set text [string trim $text]
  if {$text eq ""} {
    if {$clocks_pending} {
      lappend paragraph "set_propagated_clock [plain_word [get_clocks $propagated]]"
      set clocks_pending 0
    }
    if {$written || ([llength $paragraph] && !$code)} {
      lappend paragraphs [join $paragraph "\n"]
    }
    set paragraph {}
    set written 0
    set code 0
    continue
  }
  if {[string index $text 0] eq "#"} {
    lappend paragraph $text
  } else {
    set code 1
  }
  if {[dict exists $commands_at $number]} {
    set lines [dict get $commands_at $number]
    if {!$references_named && [lsearch -glob $lines {*-reference_pin*}] >= 0} {
      set named_corners [lindex $corners end]
      if {[llength $corners] > 1} {
        set named_corners "[join [lrange $corners 0 end-1] {, }] and $named_corners"
      }
      lappend paragraphs [join [list \
        "# Port delays count from the mean clock arrival at the registers. Each names as" \
        "# its reference pin the register clock pin nearest that mean at $named_corners."] "\n"]
      set references_named 1
    }
    lappend paragraph {*}$lines
    set written 1
  }
  if {$number == $clocks_end && [llength $propagated]} {
    set clocks_pending 1
  }
}

set channel [open $::env(OUT) w]
puts $channel [join $paragraphs "\n\n"]
close $channel
puts "write_sdc: [llength $plain::recorded] constraints of [file tail $sdc] written to $::env(OUT)"
