# Pin and wire capacitance of every net, at the typical corner
# The parasitics are those of the power figures: the SPEF where there is one, else the placement estimate.

set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(CLOCK_POWER_ODB)
foreach sdc_file $::env(CLOCK_POWER_SDC) {
  read_sdc $sdc_file
}
# The estimate leaves out the wires of ideal clocks, so the clocks are propagated first.
set_propagated_clock [all_clocks]
if {$::env(CLOCK_POWER_SPEF) ne ""} {
  read_spef $::env(CLOCK_POWER_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

set scene [sta::cmd_scene]
set table [open $::env(CLOCK_POWER_NETS) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  set timed [sta::find_net [$net getName]]
  if {$timed eq "NULL" || $timed eq ""} {
    continue
  }
  puts $table [join [list net [$net getName] [$timed pin_capacitance $scene max] \
    [$timed wire_capacitance $scene max]] "\t"]
  incr count
}
close $table
puts "Net table: $count nets in $::env(CLOCK_POWER_NETS)"
