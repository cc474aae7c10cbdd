# Hold repair

set design_input $::env(FLOW_INPUT)
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
estimate_parasitics -placement

# Report timing before repair
report_corners "before hold repair"

# Delay the SRAM inputs
# The SRAM's Liberty asks 0.7 to 0.95 ns of hold on its address and data pins at the slow corner, more than a bank register's clock to output gives, so a pin next to its register needs about 0.9 ns more with the margin. Each such pin gets a chain of cells right at the pin, inside its bank's strip, sized by how far it misses. A buffer ends each chain, since a delay cell's slow output slew would raise the pin's own hold requirement by about 0.15 ns. The rounds measure again at both corners.
set hold_margin 0.1
set delay_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    regexp {g_bank\\?\[([0-9]+)} [$sram getName] -> bank
    set group [$block findGroup bank_$bank]
    if {$group eq "NULL"} {
      error "bank $bank has no strip group"
    }
    foreach pin [$sram getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set slack [get_property [get_pins [$sram getName]/[[$pin getMTerm] getName]] slack_min]
      if {$slack eq "" || $slack >= $hold_margin} {
        continue
      }
      set missing [expr {$hold_margin - $slack}]
      if {$missing > 0.55} {
        set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
      } elseif {$missing > 0.3} {
        set masters {sg13g2_dlygate4sd3_1 sg13g2_buf_1}
      } elseif {$missing > 0.15} {
        set masters {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
      } else {
        set masters {sg13g2_buf_1}
      }
      lassign [$pin getAvgXY] found x y
      foreach master $masters {
        set net [$pin getNet]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_hold_$delay_cells]
        set delayed [odb::dbNet_create $block sram_hold_${delay_cells}_net]
        $pin disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $delayed
        $pin connect $delayed
        $cell setLocation $x [expr {$y - [ord::microns_to_dbu 4.0]}]
        $cell setPlacementStatus PLACED
        $group addInst $cell
        incr delay_cells
        incr inserted
      }
    }
  }
  puts "SRAM input round $round: $inserted cells"
  if {$inserted == 0} {
    break
  }
  global_connect
  legalize
  estimate_parasitics -placement
}

# Repair the remaining hold
# The margin covers the difference between placement parasitics and extracted ones. Repair works on both corners and keeps setup slack.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# Legalize
legalize
optimize_mirroring
check_placement -verbose

# Connect the supplies of new cells
global_connect
check_supplies

# Report timing at both corners
estimate_parasitics -placement
report_corners "after hold repair"
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(FLOW_OUTPUT)
