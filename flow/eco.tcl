# Timing ECO on the routed block

set design_input $::env(FLOW_INPUT)
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_dir [file dirname $::env(FLOW_OUTPUT)]
set start_time [clock seconds]

# Report progress
proc report_step {label} {
  puts [format "ECO step: %-40s %5d s" $label [expr {[clock seconds] - $::start_time}]]
}

# Extract parasitics
# Extraction runs in a session of its own on a written database, because it rewrites the wires that it reads and the rewrite breaks spacing rules. The kit's rules are nominal only, so the slow corner gets 12% more wire capacitance and the fast corner 12% less, as sign-off reads them. With that scaling the first routed trial read exactly sign-off's setup slack. Each adjust_rc scales the extracted values, not those of the one before, so each corner takes its own factor.
proc extract_spef {odb_file spef_prefix} {
  set commands [join [list "read_db $odb_file" "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules" \
    "adjust_rc -cc_factor 1.12 -gndc_factor 1.12" "write_spef ${spef_prefix}_slow.spef" \
    "adjust_rc -cc_factor 0.88 -gndc_factor 0.88" "write_spef ${spef_prefix}_fast.spef" \
    exit] \n]
  exec openroad -no_init -threads [ord::thread_count] << $commands >@ stdout 2>@ stderr
}

# Read parasitics at both corners
proc read_corners {spef_prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef_prefix}_$corner.spef
  }
}

# Record each cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Record each net's pins
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Set the repair and routing options
# The margin covers the nets that repair changes, which are estimated from global routes until they are routed and extracted again. In run r05 a margin of 0.15 ns left a lerp path 0.07 ns short once it was routed.
set setup_margin 0.3
set capture_reach 50.0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log]
set eco_rounds 3
set round_input $design_input
set buffered 0
set repaired 0

for {set round 1} {$round <= $eco_rounds} {incr round} {
  # Report timing on extracted wires
  if {$round > 1} {
    set round_input $stage_dir/round_$round.odb
    write_db $round_input
  }
  set spef_file $stage_dir/round_$round
  extract_spef $round_input $spef_file
  read_corners $spef_file
  report_corners "round $round, routed and extracted"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_step "round $round extraction"

  # Find SRAM outputs far from their register
  # An SRAM output's Liberty limit is 64 fF, and it can't be resized. Placement can pull a read-capture register along its bank's strip toward the datapath, up to 240 um in run r05, so such an output gets a buffer at its pin. Moving the register back would leave the incremental global router with routes to its old place.
  set far_captures {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm SCD] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [[lindex $loads 0] getAvgXY] found load_x load_y
      set distance [ord::dbu_to_microns [expr {abs($pin_x - $load_x) + abs($pin_y - $load_y)}]]
      if {$distance > $capture_reach} {
        lappend far_captures [list [[lindex $loads 0] getInst] [ord::dbu_to_microns $pin_x] [expr {$macro_bottom - 6.0}]]
      }
    }
  }
  puts "SRAM outputs with a register more than $capture_reach um away: [llength $far_captures]"

  # Stop when nothing is left to repair
  set clean [expr {[llength $far_captures] == 0 && [sta::max_capacitance_violation_count] == 0
    && [sta::max_slew_violation_count] == 0}]
  foreach corner {slow fast} {
    foreach min_max {max min} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] < 0.0} {
        set clean 0
      }
    }
  }
  if {$clean} {
    puts "ECO round $round: timing and limits met"
    break
  }
  if {$round == $eco_rounds} {
    puts "ECO: $eco_rounds rounds done, timing or limits still missed"
    break
  }

  # Route every net globally again
  # Detailed routing and antenna repair leave the stored global routes short of the nets they changed, and incremental routing from them stops with RSZ-0074. A fresh global route gives the later rounds their estimates, and routed nets keep their wires.
  remove_fillers
  if {$round > 1} {
    global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion_round_$round.rpt
    report_step "round $round global route"
  }

  # Record cells and nets before repair
  set repaired 1
  set old_places [cell_places]
  set old_pins [net_pins]

  # Repair on extracted wires
  # Repair estimates the nets that it changes from their incremental global routes. The extracted parasitics are read again over the estimates, so that every other net keeps them. In later rounds a few nets lack a complete global route even after the fresh one, and estimating from them stops with RSZ-0074 (run r07), so those rounds estimate changed nets from placement and repair only what still fails.
  set setup_missed [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0.0}]
  set hold_missed [expr {[sta::worst_slack_scene [sta::find_scene slow] min] < 0.0
    || [sta::worst_slack_scene [sta::find_scene fast] min] < 0.0}]
  global_route -start_incremental
  if {$round == 1} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  read_corners $spef_file
  detailed_placement
  foreach capture $far_captures {
    lassign $capture register x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$register getName]/D] -location [list $x $y] \
      -buffer_name sram_output_$buffered -net_name sram_output_$buffered
    incr buffered
  }
  repair_design -slew_margin 20 -cap_margin 30
  report_step "round $round design repair"
  if {$round == 1 || $setup_missed} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 10
    report_step "round $round setup repair"
  }
  if {$round == 1 || $hold_missed} {
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
    report_step "round $round hold repair"
  }

  # Legalize new and resized cells
  # Unchanged cells are locked, so that only the cells that repair added, resized or moved are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_places $name]
        && [dict get $old_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Unroute changed nets
  # A net is routed again when its pins changed, or when a cell on it moved or changed its master. The global router has already dropped the wires of most of these nets.
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $old_places $name] || [dict get $old_places $name] ne $place} {
      dict set changed_cells $name 1
    }
  }
  set new_pins [net_pins]
  set changed_nets 0
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [dict get $new_pins $name]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed && ![$net isSpecial]} {
      incr changed_nets
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "ECO round $round: [dict size $changed_cells] cells added, resized or moved, $changed_nets nets to route again"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco_$round.rpt
  report_step "round $round legalization and global route"

  # Fill and route
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  report_step "round $round detailed route"

  # Repair antennas
  for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas] > 0} {incr antenna_round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
  }
  check_antennas -report_file $stage_dir/antennas_$round.rpt
  report_step "round $round antennas"
}

# Check the routes
if {![design_is_routed]} {
  error "unrouted nets remain"
}
if {$repaired} {
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "$violations routing violations remain"
  }
}
check_placement -verbose
check_supplies

# Report timing on extracted wires
write_db $::env(FLOW_OUTPUT)
extract_spef $::env(FLOW_OUTPUT) $stage_dir/eco
read_corners $stage_dir/eco
report_corners "after ECO"
report_step "extraction after ECO"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
