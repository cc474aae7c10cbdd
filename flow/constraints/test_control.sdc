# Test controls in the flow

# Time scan enable and test mode as static inputs on both clocks. The flow leaves them free so that shift paths are repaired too, while sign-off holds them by case analysis. Each changes only between test phases, with at least a shift period to settle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]
set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$register 0.0 -add_delay [get_ports {scan_en test_mode}]

# Leave their hold paths out
# Sign-off holds both ports by case analysis in every mode, so it times no path from them. Timed from the clock edge, they gave over 5,000 hold misses on scan enable and reset pins, whose repair ran for over 40 minutes and spent delay cells that sign-off never checks (run r08). Setup from them stays timed.
set_false_path -hold -from [get_ports {scan_en test_mode}]
