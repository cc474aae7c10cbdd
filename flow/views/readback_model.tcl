# Read-back of the timing model in OpenSTA

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set library_file $views_dir/vts_${mode}_$corner.lib
read_liberty $library_file

# Add a line to the summary
proc record {line} {
  puts $line
  set handle [open $::views_dir/readback.txt a]
  puts $handle $line
  close $handle
}

# Wrap the model in the netlist's ports
# The wrapper has exactly the ports of vts.v and one instance of the model, so that a missing or extra model pin shows when it is linked.
set handle [open $views_dir/vts.v]
set header [read $handle 200000]
close $handle
set ports {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $header] {
  lappend ports $name
  lappend declarations "  $direction $range$name;"
}
set wrapper $views_dir/work/vts_model_${mode}_$corner.v
set handle [open $wrapper w]
puts $handle "module vts_model ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  vts u_vts ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design vts_model
set model_pins [llength [get_pins u_vts/*]]
set port_bits [llength [get_ports *]]
if {$model_pins != $port_bits} {
  error "the model has $model_pins pins, vts.v has $port_bits port bits"
}

# Time the model
# The clocks of the mode's constraints are propagated through the model's clock tree arcs, and every output is held to both clocks. The arrival at each model output is then its clock-to-output delay from the wrapper's clock port. The paths are reported before any arrival is read, since reading one first crashes OpenSTA.
set handle [open $views_dir/vts_${mode}_$corner.sdc]
foreach line [split [read $handle] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $handle
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock clk [all_outputs]
set_output_delay 0.0 -clock axi_clk -add_delay [all_outputs]
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format end
set longest 0.0
set longest_pin ""
foreach pin [get_pins -filter "direction == output" u_vts/*] {
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $longest} {
      set longest $value
      set longest_pin [get_full_name $pin]
    }
  }
}
if {$longest_pin eq ""} {
  error "no model output has a clock-to-output arc"
}
record [format "Model vts_%s_%s.lib: %d pins, each a port bit of vts.v, longest clock to output %.3f ns at %s" \
  $mode $corner $model_pins $longest $longest_pin]

# List the ports that the model times
# Every data input gets a delay from both clocks, so that an input with a setup or hold arc starts a path. The list is compared with the netlist's afterwards.
source [file dirname [info script]]/ports.tcl
set_input_delay 0.0 -clock clk [all_inputs -no_clocks]
set_input_delay 0.0 -clock axi_clk -add_delay [all_inputs -no_clocks]
set ports [timed_ports]
write_ports $ports $views_dir/work/ports_${mode}_$corner.txt
puts "Timed ports of the model: [llength [lsearch -all $ports input*]] inputs, [llength [lsearch -all $ports output*]] outputs"
