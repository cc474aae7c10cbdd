# Timing report of one mode at one corner

set mode $::env(VIEWS_MODE)
set report $::env(VIEWS_REPORT)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/slack.tcl
read_db $::env(VIEWS_DB)
# The parasitics come before the constraints, as in sign-off, because the port budgets take the register nearest the mean clock arrival when the constraints are read.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
foreach sdc_file $::env(VIEWS_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# Name what was read
set handle [open $report w]
puts $handle "Timing of [[ord::get_db_block] getName], mode $mode, $corner corner"
puts $handle "Database: $::env(VIEWS_DB)"
puts $handle "Liberty: [join [dict get $corner_libraries $corner] {, }]"
puts $handle "Constraints: [join $::env(VIEWS_SDC) {, }]"
puts $handle "Parasitics: $::env(VIEWS_SPEF)"
puts $handle "Clocks propagated, one corner in this session"
puts $handle ""
close $handle
tee -file $report -append -quiet {report_parasitic_annotation}

# Summarize slack and limits
# The violators are reported before they are counted, because counting fanout violators first crashes OpenROAD.
tee -variable limit_report -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
set summary [slack_summary "$mode $corner"]
set limits [format "Limits %s %s: %d slew, %d capacitance, %d fanout violators" $mode $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $summary
puts $limits
set handle [open $report a]
puts $handle "\n$summary\n$limits\n"
close $handle

# Report the worst paths
tee -file $report -append -quiet {report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}
tee -file $report -append -quiet {report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3}

# Report slew, capacitance and fanout violators
set handle [open $report a]
puts $handle "Slew, capacitance and fanout violators\n$limit_report"
close $handle
