# Read-back of the netlist, constraints and parasitics in OpenSTA

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/slack.tcl
read_verilog $views_dir/vts.v
link_design vts
read_sdc $views_dir/vts_${mode}_$corner.sdc
read_spef $views_dir/vts_$corner.spef

# Add a line to the summary
proc record {line} {
  puts $line
  set handle [open $::views_dir/readback.txt a]
  puts $handle $line
  close $handle
}

# Check the clocks
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
if {[llength $ideal] > 0} {
  error "vts_${mode}_$corner.sdc leaves clocks [join $ideal {, }] ideal"
}
# Check that every driver without parasitics drives nothing
# Unused SRAM outputs and unread inputs have no wire, so they stay without parasitics. Any other such driver means that the SPEF and the netlist disagree.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
    set driver ""
  } else {
    set driver [get_full_name [get_pins $name]]
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] > 0 && [llength [lsearch -all -inline -not -exact \
      [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}] $driver]] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  error "[llength $loaded] loaded drivers without parasitics in vts_$corner.spef: [lrange $loaded 0 9]"
}

# Report the worst paths
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
record "OpenSTA, vts.v + vts_${mode}_$corner.sdc + vts_$corner.spef + $corner Liberty: [llength [get_cells *]] instances,\
  $unannotated drivers without parasitics and without loads, clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }] propagated"
record [slack_summary "$mode $corner"]

# List the ports that the netlist times
# The list is taken at one corner only, because the search adds about 20 s to a session. The models of both corners are held to it.
if {[info exists ::env(VIEWS_PORTS)]} {
  source [file dirname [info script]]/ports.tcl
  set ports [timed_ports]
  write_ports $ports $::env(VIEWS_PORTS)
  puts "Timed ports of the netlist: [llength [lsearch -all $ports input*]] inputs, [llength [lsearch -all $ports output*]] outputs"
}
