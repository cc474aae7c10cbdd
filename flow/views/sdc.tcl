# Stand-alone constraints of one mode at one corner

source [file dirname [info script]]/libraries.tcl
read_db $::env(VIEWS_DB)
# The parasitics come before the constraints, as in sign-off, because the port budgets take the register nearest the mean clock arrival when the constraints are read.
read_spef $::env(VIEWS_DIR)/vts_$corner.spef
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# Write the constraints
# The port budgets are set against the register nearest the mean clock arrival, which sign-off takes with one corner loaded, so each corner has constraints of its own. The chosen register's clock pin is written as -reference_pin. Taken with both corners loaded, the register nearest the mean at both read 39 ps away from the slow corner's own choice on run r11's block, and the shift mode's worst slack moved by that much.
set sdc_file $::env(VIEWS_SDC_OUTPUT)
write_sdc -no_timestamp $sdc_file

# Check that the file stands alone
set handle [open $sdc_file]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\M.*$} $text line]} {
  error "$sdc_file sources a file: $line"
}
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text found]} {
  error "$sdc_file calls $found"
}
set commands [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*([a-z_]+)\s} $line -> command]} {
    dict incr commands $command
  }
}
puts "Constraints $sdc_file: [dict size $commands] commands, $commands"
