# gatesyn script, run by tools/flow.mk as: gatesyn tools/synth.tcl
# Inputs and outputs come from the environment that the make include sets.

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries
# LVT is read first, so that it gives the units, the flops and the clock
# buffers. SLVT is offered where time needs it and is held to its share below.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $library_dir/fakeram_256x128.lib $library_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# cells kept out of mapping
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the scan step swaps
# for SDFH. Scan flops and clock gates come only from the scan step and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# registers stay as the RTL names them, with their own polarity, so that the
# equivalence check and the sign-off register checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart, so that cells and paths can be told by unit
set_keep_hierarchy $::env(SYNTH_UNITS)

read_rtl -top fecd {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/synth.v
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells_by_unit.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
write_register_record -flat $out_dir/reports/registers.tsv

# threshold mix
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set channel [open $out_dir/reports/vt.txt w]
puts $channel [format "cells %d slvt %d share_pct %.2f limit_pct 25" $total $slvt $share]
close $channel
if {$share > 25.0} {
  puts stderr [format "SLVT share %.2f%% is over 25%%" $share]
  exit 1
}
