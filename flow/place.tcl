# Placement

set design_input $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# Place globally
# Timing-driven placement works while the scan flops are unstitched. On this design it took placed setup slack from -1.6 ns to -0.6 ns. The placer's own repair buffers long nets, and chains of sg13g2_buf_1 from it set the slowest lerp stages, so that cell is barred from here on.
set_dont_use sg13g2_buf_1
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Find each bank's cells
# A bank's cells share the name of the bank instance that holds its SRAM wrapper.
set strips {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || ![regexp {(?:g_bank\\?\[|u_bank_)([0-9]+)} [$sram getName] -> bank]} {
    continue
  }
  set prefix [string range [$sram getName] 0 [string first .u_memory. [$sram getName]]]
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  lappend strips [list $bank $sram $members]
}

# Pull bank cells into the strips under their SRAMs
# The read capture must sit within about 50 um of its SRAM's pins, and the placer pulls some bank cells hundreds of microns toward the datapath. Each strip is an inclusive region of eleven whole rows under its SRAM, so that legalization keeps the cells there. The regions are made only now because the global placer miscounts the gaps between the banks inside a region and diverges.
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]
set core [$block getCoreArea]
foreach strip $strips {
  lassign $strip bank sram members
  set box [$sram getBBox]
  set top [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_height * $row_height}]
  set bottom [expr {$top - 11 * $row_height}]
  set left [expr {[$core xMin] + ([$box xMin] - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
  set right [expr {[$core xMin] + ([$box xMax] - [$core xMin]) / $site_width * $site_width}]
  set region [odb::dbRegion_create $block bank_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region bank_$bank]
  set moved 0
  set farthest 0
  foreach inst $members {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set new_x [expr {min(max($x, $left), $right - [$master getWidth])}]
    set new_y [expr {min(max($y, $bottom), $top - [$master getHeight])}]
    if {$new_x != $x || $new_y != $y} {
      set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  puts [format "Bank %d: %d cells, %d pulled into the strip, farthest by %.1f um" $bank [llength $members] \
    $moved [ord::dbu_to_microns $farthest]]
}

# Remove buffers from the read data
# The placer's own repair buffers some read data nets, and the capture register moves under the pin below, so the buffers only add delay. They are unlinked in the database, because remove_buffers, given the six names right after global placement, reported 6,279 buffers removed.
set read_buffers {}
foreach strip $strips {
  foreach output [[lindex $strip 1] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set nets [list [$output getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend read_buffers $inst
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
}
foreach buffer $read_buffers {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} {
    error "[$buffer getName] drives a port"
  }
  foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "Read data: [llength $read_buffers] placement buffers removed"

# Put each read capture register under its SRAM output
# The read budget leaves the capture register about 50 um of wire from its B_DOUT pin, and the placer drew them up to 400 um along the strip toward the datapath. Each goes into the row under the macro with its D pin below the output pin, 17.7 um apart, and legalization moves it only slightly from there.
foreach strip $strips {
  lassign $strip bank sram members
  set box [$sram getBBox]
  set row_y [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_height * $row_height - $row_height}]
  set placed 0
  foreach output [$sram getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found pin_x pin_y
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} {
        continue
      }
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$register findITerm CLK] eq "NULL"} {
        error "[$output getName] drives [$register getName] pin [[$load getMTerm] getName], not a capture register"
      }
      set d_x [[[$load getMTerm] getBBox] xCenter]
      set x [expr {[$core xMin] + ($pin_x - $d_x - [$core xMin] + $site_width / 2) / $site_width * $site_width}]
      $register setLocation $x $row_y
      incr placed
    }
  }
  puts [format "Bank %d: %d capture registers placed under their outputs" $bank $placed]
  if {$placed != 16} {
    error "bank $bank has $placed capture registers, 16 expected"
  }
}

# Find each scan flop's clock
# Follow the clock pin back through the clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [clock_port [[$driver getInst] findITerm CLK]]
    }
  }
  error "clock net [$net getName] has no driver"
}
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks [dict keys $domains], expected clk and axi_clk"
}

# Stitch scan chains
# Eight chains on clk and one on axi_clk run through 50 um columns in a serpentine, so that shift wires stay short. No chain ends on a synchroniser's first stage or on a flop that drives a port.
set column [ord::microns_to_dbu 50.0]
set scan_enable [[$block findBTerm scan_en] getNet]
set first_port 0
foreach {clock chain_count} {clk 8 axi_clk 1} {
  set ordered {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set band [expr {$x / $column}]
    lappend ordered [list $band [expr {$band % 2 ? -$y : $y}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set flops [lmap entry $ordered {lindex $entry 2}]
  set length [expr {int(ceil([llength $flops] / double($chain_count)))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set last [expr {[llength $members] - 1}]
    while {[string match *first_stage* [[lindex $members $last] getName]] ||
           [llength [[[[lindex $members $last] findITerm Q] getNet] getBTerms]] > 0} {
      incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    set port [expr {$first_port + $chain}]
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    puts "Scan chain $port on $clock: [llength $members] flops, ends at [[lindex $members end] getName]"
  }
  incr first_port $chain_count
}

# Save the stitched database
# Repair continues in a session of its own (flow/place_repair.tcl). After the edits above, repair_design in this session crashed in the timer (signal 11 in dbNetwork::findFlatDbNet) on the netlist of commit 5679c05, every time, while the same database written here and read again repaired cleanly.
write_db $::env(FLOW_OUTPUT)
