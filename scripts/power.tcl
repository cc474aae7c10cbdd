# Power at the typical corner

# Timing views
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib

# Design and functional constraints
read_db $::env(POWER_ODB)
foreach sdc_file $::env(POWER_SDC) {
  read_sdc $sdc_file
}

# Parasitics and clock tree
# A SPEF comes with a routed clock tree, whose slews set the internal power of every clock pin, so the clocks are propagated. Without one the wires are estimated from placement with the platform's layer values, and the clocks stay ideal.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
} else {
  # A database with a built clock tree but no routing, such as the clock tree stage's, can have its clocks propagated, so that trial trees are compared with their own slews and wires. The estimate leaves out the wires of ideal clocks, so the clocks are propagated first.
  if {$::env(POWER_PROPAGATED)} {
    set_propagated_clock [all_clocks]
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Activity of the run's window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Compute power with the pin terms logged
# The timer's debug trace is the only place where it gives internal power pin by pin, which the register clock pins need. It is written to its own file while the instance powers are computed once.
sta::redirect_file_begin $::env(POWER_PIN_LOG)
sta::set_debug power 2
report_power -digits 6
sta::set_debug power 0
sta::redirect_file_end

# Power by group
report_power -digits 6

# Write each instance's power and connections
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set table [open $::env(POWER_INSTANCES) w]
foreach inst [$block getInsts] {
  set timed [sta::find_instance [$inst getName]]
  if {$timed eq "NULL" || $timed eq ""} {
    set power {none none none none}
  } else {
    set power [sta::instance_power $timed $scene]
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]=[$net getName]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  puts $table [join [list instance [$inst getName] [[$inst getMaster] getName] {*}$power \
    [join $outputs " "] [join $inputs " "]] "\t"]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $table [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
  }
}
close $table
puts "Instance table: [llength [$block getInsts]] instances in $::env(POWER_INSTANCES)"
