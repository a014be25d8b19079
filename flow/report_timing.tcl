# Setup and hold at the slow corner on a placed design, with the worst path of
# each unit. Clocks are ideal before the tree.
# env: STAGE_DB, SDC, MODE, REPORT, PLATFORM_DIR

set libraries [concat \
  [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]] \
  [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*]] \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] timing_by_unit.tcl]
report_by_unit $::env(REPORT) [format "mode %s corner SS placed, ideal clocks" $::env(MODE)]
