# Design setup

# Timing views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib

# Design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_name.lef
  read_verilog $design_input
  link_design vts
}

# Constraints
foreach sdc_file $::env(FLOW_SDC) {
  read_sdc $sdc_file
}

# Wire parasitics and cell choice
source $platform_dir/setRC.tcl
# The platform gives Metal5 0.086 fF/um, half of what the kit's extraction rules give it. Fitted over the 6,622 nets longer than 50 um of run r08's routed block, extraction read 0.152, 0.116 and 0.167 fF/um on Metal3, Metal4 and Metal5 against the platform's 0.183, 0.166 and 0.086, and 0.169 on Metal5 over the 596 nets longer than 500 um. Global-route estimates then read the long read data nets under the capture registers at 0.12 to 0.17 pF, and extraction at 0.30 to 0.36 pF against a limit of 0.30 pF, so the ECO had to buffer them after routing. Metal5 takes the long nets' value; the other layers keep the platform's, which read high.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.69E-04
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Check supply connections
# Every supply pin must be on VDD or VSS, cells that repair added included.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  puts "Supply pins: all connected"
}

# Repair setup without buffer chains
# Rebuffering can string dozens of buffers in series in front of a register that shares its input net with a critical path, which adds up to 4 ns to that register's own path (run r07 at placement). Every rebuffer that drives or follows another one is removed, and a second pass repairs by sizing, pin swaps and cloning only.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_last_gasp -max_passes 10
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend neighbours [[$iterm getInst] getName]
      }
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend neighbours [[$iterm getInst] getName]
        }
      }
    }
    foreach name $neighbours {
      if {[string match rebuffer* $name]} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  puts "Rebuffer chains: [llength $chained] buffers removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffering -max_passes 10
  }
}

# Legalize with the read capture registers held
# Each read capture register sits under its SRAM output, within the read budget's 50 um of wire. Hold repair puts delay cells in the same strip, and legalization then pushed a capture register of bank 0 from 21 to 57.5 um in runs r11 and r12, so that the ECO buffered it and the wire through the buffer came to 100.9 um. The registers whose D pin an SRAM output drives are locked while the cells around them are legalized.
proc legalize {} {
  set held {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    foreach output [$sram getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set register [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [$register getPlacementStatus] eq "PLACED"} {
          $register setPlacementStatus LOCKED
          lappend held $register
        }
      }
    }
  }
  detailed_placement
  foreach register $held {
    $register setPlacementStatus PLACED
  }
  puts "Legalized with [llength $held] read capture registers held"
}
