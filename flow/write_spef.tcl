# Parasitics of the final layout, one SPEF for each corner.
# env: STAGE_DB, PLATFORM_DIR, CORNERS, SPEF_STEM

set platform $::env(PLATFORM_DIR)
read_db $::env(STAGE_DB)
source $platform/setRC.tcl

# The extraction takes a via's resistance from its cut layer, which the kit's
# technology LEF leaves empty and set_layer_rc does not fill. Each cut layer
# gets the resistance that setRC.tcl gives it (kohm there, ohm here); without
# it the clock trunk's nets came out 15 to 18% low.
set tech [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
    [$tech findLayer $cut] setResistance [expr {$resistance * 1000.0}]
  }
}
close $channel

# The seven-layer rules hold one process model, so a single extraction
# serves every corner; the files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

foreach corner $::env(CORNERS) {
  write_spef $::env(SPEF_STEM)_$corner.spef
}
