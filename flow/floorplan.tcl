# Floorplan

set design_input $::env(FLOW_NETLIST)
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# Count synthesized cells
set synthesized 0
set buffers 0
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr synthesized
  if {[string match sg13g2_buf_* [$master getName]]} {
    incr buffers
  }
  set synthesized_area [expr {$synthesized_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Synthesized: %d cells, %d without buffers, %.0f um2" $synthesized [expr {$synthesized - $buffers}] $synthesized_area]

# Remove synthesis buffers
# Take out the buffers that ABC added before the area is measured, so that the outline is sized on logic and placement buffers the wires it makes.
remove_buffers

# Swap flops for scan flops
# Replace before the power grid exists, since scan_replace crashes on this kit once the grid is built. The chains are stitched after global placement.
scan_replace

# Measure cell area
# Count each tie cell once for every pin it ties, since tie repair gives every pin its own.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    set tied 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tied [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set cell_area [expr {$cell_area + $tied * $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Area: cells %.0f um2, macros %.0f um2, instances %d" $cell_area $macro_area [llength [$block getInsts]]]

# Size the core
# The SRAM row sets the width. The height was fixed at RTL freeze at the 163 rows that gave 52% utilization of cells and macros together on the frozen netlist. The rows that the current netlist would need are reported beside it.
set utilization 0.52
set site_width 0.48
set row_height 3.78
set sram_master [[ord::get_db] findMaster $sram_name]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_gap 20.0
set bank_count 8
set row_width [expr {$bank_count * $sram_width + ($bank_count - 1) * $sram_gap}]
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_rows 163
set needed_rows [expr {int(ceil($core_area / $core_width / $row_height))}]
puts "Rows: $core_rows fixed at RTL freeze, $needed_rows for 52% utilization of this netlist"
set core_height [expr {$core_rows * $row_height}]
set core_left 10.08
set core_bottom [expr {3 * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_left}]
set die_top [expr {$core_top + $core_bottom}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "Core: %.2f x %.2f um, aspect %.2f, utilization %.1f%%" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make routing tracks
# The platform's tracks miss the cell grid. These follow the 0.48 um site and the 0.42 um row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Split tie cells
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Find the banks
# Each bank's SRAM is found by its master, and its number is taken from the bank instance in its name.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  if {![regexp {(?:g_bank\\?\[|u_bank_)([0-9]+)} [$inst getName] -> bank]} {
    error "SRAM [$inst getName] is not inside a numbered bank"
  }
  lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != $bank_count} {
  error "found [llength $banks] SRAMs, expected $bank_count"
}

# Place the SRAM row
# Banks 0 to 7 run west to east, pins facing south, with their top edges on the core's north edge.
set sram_bottom [expr {$core_top - $sram_height}]
set x $core_left
foreach entry $banks {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $sram_bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Bank %d: %s at (%.3f, %.3f)" [lindex $entry 0] [$inst getName] $x $sram_bottom]
  set x [expr {$x + $sram_width + $sram_gap}]
}

# Block the gaps between banks
for {set n 1} {$n < $bank_count} {incr n} {
  set gap_left [expr {$core_left + $n * ($sram_width + $sram_gap) - $sram_gap}]
  create_blockage -region [list $gap_left $sram_bottom [expr {$gap_left + $sram_gap}] $core_top]
}

# Remove rows under the banks and in the gaps
# The kit needs no tap cells.
cut_rows -halo_width_x [expr {$sram_gap / 2.0}] -halo_width_y 0

# Place south pins
# The wide ports sit at the centre of the south edge in the order of the interface specification, fill, ray and then sample from west to east, each valid, ready and then data from bit 0. Each pin takes four Metal2 tracks.
set south_pins {}
foreach prefix {fill ray sample} {
  set data {}
  foreach port [get_ports ${prefix}_data*] {
    lappend data [get_name $port]
  }
  lappend south_pins ${prefix}_valid ${prefix}_ready {*}[lsort -dictionary $data]
}
set south_pitch 1.92
set x [expr {round((($core_left + $core_right) / 2.0 - ([llength $south_pins] - 1) * $south_pitch / 2.0) / 0.48) * 0.48}]
foreach name $south_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.4] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# Place west pins
# Clocks, resets, the AXI4-Lite slave and test run from north to south, centred on the logic below the SRAM row. Each pin takes four Metal3 tracks.
set west_pins {}
foreach pattern {clk axi_clk rst_n axi_rst_n axi_aw* axi_w* axi_b* axi_ar* axi_r* scan_en scan_in* scan_out* test_mode} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  foreach name [lsort -dictionary $names] {
    if {$name ni $west_pins} {
      lappend west_pins $name
    }
  }
}
set west_pitch 1.68
set y [expr {round((($core_bottom + $sram_bottom) / 2.0 + ([llength $west_pins] - 1) * $west_pitch / 2.0) / 0.42) * 0.42}]
foreach name $west_pins {
  place_pin -pin_name $name -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

# Check every pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(FLOW_OUTPUT)
