# Setup repair on the legal placement, ahead of the clock tree, so that the
# tree is built on a design within reach of its clock. Hold waits for the tree.
# The paths as placed are kept, since they show what the RTL asks.

estimate_parasitics -placement
utl::info FLW 940 [format "before setup repair: wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
source [file join [file dirname [info script]] timing_by_unit.tcl]
report_by_unit $::env(REPORTS_DIR)/place_before_repair.rpt "mode func corners slow and fast placed, before setup repair, ideal clocks"

repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
estimate_parasitics -placement
utl::info FLW 941 [format "after setup repair: wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
