# Global routing

set design_input $::env(FLOW_INPUT)
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
set_propagated_clock [all_clocks]
set stage_dir [file dirname $::env(FLOW_OUTPUT)]

# Set routing layers
# Signals and clocks route on Metal2 to Metal5, with Metal1 for pin access. TopMetal1 carries the grid and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve pin access room
# Most of Metal2 and half of Metal3 are held back for the detailed router's pin access. With these settings the block routed with no overflow and its detailed routing converged in five iterations.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Put a diode beside each SRAM input that logic drives
# The kit's antenna deck counts a driver's junction as protection even where only a higher metal joins it. Read strictly, its rules put two nets into an SRAM at 1.16 and 1.31 times the limit in run r07. A diode in a free site of the bank's strip near the pin protects the macro's gate from the lowest metal on.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set reach [ord::microns_to_dbu 40.0]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set pins {}
set rows {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  regexp {(?:g_bank\\?\[|u_bank_)([0-9]+)} [$sram getName] -> bank
  set group [$block findGroup bank_$bank]
  set first_row [expr {[$core yMin] + ([[$sram getBBox] yMin] - [$core yMin]) / $row_height * $row_height - $row_height}]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? [[$driver getInst] getMaster] : [continue]}}]
    if {[llength $drivers] != 1 || [string match *tie* [[lindex $drivers 0] getName]] || [[lindex $drivers 0] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend pins [list $pin_x $first_row $net $group]
    foreach offset {0 1 2 3} {
      dict set rows [expr {$first_row - $offset * $row_height}] {}
    }
  }
}

# Map the used sites of those rows
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $rows [$box yMin]]} {
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Take the nearest free place in the four rows under the pin
set placed 0
set farthest 0
foreach pin $pins {
  lassign $pin pin_x first_row net group
  set best {}
  for {set offset 0} {$offset < 4} {incr offset} {
    set y [expr {$first_row - $offset * $row_height}]
    set used [lmap span [dict get $rows $y] {
      expr {[lindex $span 1] > $pin_x - $reach - $diode_width && [lindex $span 0] < $pin_x + $reach + $diode_width ? $span : [continue]}
    }]
    set origin [expr {[$core xMin] + ($pin_x - $diode_width / 2 - [$core xMin]) / $site * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach x [list [expr {$origin - $step * $site}] [expr {$origin + $step * $site}]] {
        set free 1
        foreach span $used {
          if {[lindex $span 0] < $x + $diode_width && $x < [lindex $span 1]} {
            set free 0
            break
          }
        }
        set distance [expr {abs($x + $diode_width / 2 - $pin_x) + $offset * $row_height}]
        if {$free && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $x $y]
        }
      }
      if {$best ne {} && [lindex $best 0] <= $step * $site} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free site within [ord::dbu_to_microns $reach] um of the SRAM pin on [$net getName]"
  }
  lassign $best distance x y
  set diode [odb::dbInst_create $block $diode_master sram_diode_$placed]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  $group addInst $diode
  dict lappend rows $y [list $x [expr {$x + $diode_width}]]
  set farthest [expr {max($farthest, $distance)}]
  incr placed
}
puts [format "SRAM inputs: %d diodes, farthest %.1f um from the pin" $placed [ord::dbu_to_microns $farthest]]
legalize
check_placement -verbose
global_connect

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose

# Report timing on routed wires
estimate_parasitics -global_routing
report_corners "global route"

# Repair timing on routed wires
# Routed wires read about 0.6 ns slower than placement estimates here, and the lerp multiplies miss by that much. Repair works on the routed estimates, and only the nets that legalization moves are routed again. The setup margin covers detailed routing and sign-off's maximum RC, which together cost 0.45 ns against these estimates in the last trial. Weak buffers are barred as at placement.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 30
# Rebuffer chains are left in place here, because remove_buffers crashes in the global router once nets have routes (run r07).
repair_timing -setup -setup_margin 0.4 -skip_last_gasp -max_passes 10
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after timing repair"

# Repair antennas
# The router's own diode repair runs on the global routes, and reroutes what it changes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_supplies
check_antennas -report_file $stage_dir/antennas.rpt

# Report timing after repair
estimate_parasitics -global_routing
report_corners "after antenna repair"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -digits 3
report_design_area

write_db $::env(FLOW_OUTPUT)
