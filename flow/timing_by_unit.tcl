# Setup and hold summary with the worst path of each unit, a unit being the
# first part of an endpoint's instance name. Shared by the placement repair
# and the timing reports.

proc report_by_unit {report title} {
  set channel [open $report w]
  puts $channel $title
  puts $channel [format "setup wns %.1f ps tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $channel [format "hold wns %.1f ps tns %.1f ps" [worst_slack -min] [total_negative_slack -min]]

  set worst {}
  set failing {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    set unit top
    if {[regexp {^([^./]+)[./]} $name -> first]} {
      regsub {\[\d+\]$} $first {} unit
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $pin]
    }
    dict incr failing $unit [expr {$slack < 0}]
  }
  foreach pin [get_ports -filter "direction == output" *] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
      continue
    }
    if {![dict exists $worst ports] || $slack < [lindex [dict get $worst ports] 0]} {
      dict set worst ports [list $slack $pin]
    }
  }

  set ranked [lsort -real -index 1 [lmap {unit value} $worst {list $unit [lindex $value 0]}]]
  puts $channel "\nworst setup slack by unit of the endpoint (ps, failing endpoints)"
  foreach entry $ranked {
    lassign $entry unit slack
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $channel [format "  %-14s %9.1f %7d" $unit $slack $count]
  }
  close $channel

  foreach entry $ranked {
    set pin [lindex [dict get $worst [lindex $entry 0]] 1]
    report_checks -path_delay max -to $pin -fields {fanout cap slew} -digits 1 >> $report
  }
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
}
