# Fails the placement on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
# env: STAGE_DB, SDC, REPORT, PLATFORM_DIR

set libraries [concat \
  [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]] \
  [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(STAGE_DB)

set faults {}
set report [open $::env(REPORT) w]

proc fault {text} {
  global faults report
  lappend faults $text
  puts $report "FAIL $text"
}

# constraints that match nothing
# Each query of the constraints is watched while they are read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command watched_$command
  proc $command {args} [format {
    set found [watched_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename watched_$command $command
}
foreach query $unmatched {
  fault "constraint matches nothing: $query"
}

# unconstrained endpoints and other gaps in the constraints
set setup_file [file rootname $::env(REPORT)]_setup.txt
check_setup -verbose > $setup_file
set channel [open $setup_file r]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} {
  foreach line [split $gaps "\n"] {
    fault "constraints: $line"
  }
}

# macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fault "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fault "macro $name is off the placement grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  fault "[llength $macros] macros, not 10"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fault "$open_supplies supply pins in all are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "power grid $net: $message"
  }
}

# threshold mix: SLVT on at most a quarter of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts $report [format "slvt %d of %d cells (%.1f%%)" $slvt $cells $share]
if {$share > 25.0} {
  fault [format "SLVT on %.1f%% of the cells, over 25%%" $share]
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  fault "placement: $message"
}

puts $report "checked [llength $macros] macros, [llength [$block getInsts]] instances"
close $report
if {[llength $faults]} {
  puts stderr "[llength $faults] faults, see $::env(REPORT)"
  exit 1
}
puts "placement checks passed"
