# Placement repair

set design_input $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
# As in flow/place.tcl, placement repair doesn't use sg13g2_buf_1.
set_dont_use sg13g2_buf_1

# Repair slew, capacitance and fanout
# Fanout trees of sg13g2_buf_1 gave the slowest stages of both failing path groups after routing (1.2 ns for 230 fF), so repair starts at buf_2.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Repair setup
# The margin covers the 0.45 to 0.65 ns that routed and extracted wires lost against placement estimates in the first routes.
repair_setup 0.4

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of new cells
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check constraints
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked items"
}

# Report timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -path_group clk -group_path_count 5 -endpoint_path_count 1 -format short
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(FLOW_OUTPUT)

# Draw the placement
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file rootname $::env(FLOW_OUTPUT)].png
