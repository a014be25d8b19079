# Setup and hold at both corners on a stage behind the clock tree, with the
# worst path of each unit and the clock tree's latency, skew and port
# registers. Wires are estimated from the placement, or extracted once routed.
# env: STAGE_DB, SDC, MODE, REPORT, PLATFORM_DIR, PARASITICS (placement or extraction)

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# The extraction reaches the timer through a SPEF file, read for each corner.
if {$::env(PARASITICS) eq "extraction"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set here [file dirname [info script]]
source [file join $here timing_by_unit.tcl]
source [file join $here clock_report.tcl]

set title [format "mode %s corners slow and fast, %s wires, propagated clocks" $::env(MODE) $::env(PARASITICS)]
report_by_unit $::env(REPORT) $title
set channel [open $::env(REPORT) a]
puts $channel ""
foreach corner {slow fast} {
  puts $channel [format "%s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $channel
report_clock_tree [file rootname $::env(REPORT)]_clock.txt "$title, clock tree"
