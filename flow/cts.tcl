# Clock tree

set design_input $::env(FLOW_INPUT)
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl
set block [ord::get_db_block]

# Buffer the ports
# Sign-off wants a buffer between every switching port and its logic. Clock ports are left to the trunk below.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement

# Add a clock buffer on a net
# The buffer drives a new net named after it, and the loads stay where they are until they are moved to it. A net never shares its driver's name, which a SPEF reader takes for a pin.
proc add_clock_buffer {net master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Repeat a clock wire
# Buffers split the straight run from (x0, y0) to (x1, y1) into equal pieces no longer than the repeater distance.
proc add_clock_wire {net name x0 y0 x1 y1} {
  global repeater_distance
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $repeater_distance)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [add_clock_buffer $net sg13g2_buf_16 ${name}_$i $x $y]
  }
  return $net
}

# Find the logic area
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set sram_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set root_x [expr {($core_left + $core_right) / 2.0}]
set root_y [expr {($core_bottom + $sram_bottom) / 2.0}]

# Collect the loads of clk
set clk_net [[$block findBTerm clk] getNet]
set clk_loads {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clk_loads $iterm
    $iterm disconnect
  }
}

# Build the trunk
# The trunk runs from the west pin to the centre of the logic area, so that every branch below starts from one point.
set repeater_distance 450.0
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMax]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_net [add_clock_wire $clk_net clock_trunk $pin_x $pin_y $root_x $root_y]
puts [format "Trunk: %.0f um from the clk pin to the root at (%.1f, %.1f)" \
  [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}] $root_x $root_y]

# Build the distribution tree
# Three binary levels of equal wires along the logic area end in eight taps, one for each bank column, so that every tap sees the same delay from the root.
set tree_levels 3
set tap_count [expr {1 << $tree_levels}]
set region_width [expr {($core_right - $core_left) / $tap_count}]
set nodes [list [list $root_net $root_x]]
for {set level 1} {$level <= $tree_levels} {incr level} {
  set half [expr {($core_right - $core_left) / (2 << $level)}]
  set children {}
  foreach node $nodes {
    lassign $node net x
    foreach child_x [list [expr {$x - $half}] [expr {$x + $half}]] {
      set name clock_branch_${level}_[llength $children]
      lappend children [list [add_clock_wire $net $name $x $root_y $child_x $root_y] $child_x]
    }
  }
  set nodes $children
}
set taps [lmap node $nodes {lindex $node 0}]
puts "Distribution tree: $tree_levels levels, $tap_count taps, regions [format %.1f $region_width] um wide"

# Find a point's region
proc region_of {x} {
  global core_left region_width tap_count
  return [expr {min($tap_count - 1, max(0, int(($x - $core_left) / $region_width)))}]
}

# Find a clock pin's source port
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
}

# Measure a pin's place in microns
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Hang free registers on their region's branch
# Registers without a gate get one buffer for each region in place of the gate, so that their branch has the same depth as a gated one.
set free_nets [dict create]
set gates {}
foreach iterm $clk_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
    continue
  }
  set region [region_of [lindex [pin_location $iterm] 0]]
  if {![dict exists $free_nets $region]} {
    set tap_x [expr {$core_left + ($region + 0.5) * $region_width}]
    dict set free_nets $region [add_clock_buffer [lindex $taps $region] sg13g2_buf_8 clock_free_$region $tap_x $root_y]
  }
  $iterm connect [dict get $free_nets $region]
}

# Split clock gates by region
# A gate whose registers spread over several regions gets a copy in each region that holds at least eight of them. Fewer stay with the nearest copy. Each copy takes its clock from its own tap, so no gated net crosses the block. The bank gates stay beside their SRAM, whose clock pins must branch from the same point as the bank's capture and write registers. A single-sink SRAM clock net is not buffered by the tree builder.
set least_copy_sinks 8
set copies 0
set gate_sites {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {[string match *g_bank* [$gate getName]]} {
    [$gate findITerm CLK] connect [lindex $taps [region_of [lindex [pin_location [$gate findITerm CLK]] 0]]]
    continue
  }
  set groups [dict create]
  foreach sink [$gated_net getITerms] {
    if {[$sink isInputSignal]} {
      dict lappend groups [region_of [lindex [pin_location $sink] 0]] $sink
    }
  }
  set large {}
  set largest ""
  dict for {region sinks} $groups {
    if {[llength $sinks] >= $least_copy_sinks} {
      lappend large $region
    }
    if {$largest eq "" || [llength $sinks] > [llength [dict get $groups $largest]]} {
      set largest $region
    }
  }
  if {[llength $large] == 0} {
    set large [list $largest]
  }
  set merged [dict create]
  dict for {region sinks} $groups {
    set nearest [lindex $large 0]
    foreach candidate $large {
      if {abs($candidate - $region) < abs($nearest - $region)} {
        set nearest $candidate
      }
    }
    dict lappend merged $nearest {*}$sinks
  }
  dict for {region sinks} $merged {
    if {$region == $largest} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region$region]
      set copy_net [odb::dbNet_create $block [$gated_net getName]_region$region]
      $copy_net setSigType CLOCK
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $copy_net
      }
      incr copies
    }
    [$copy findITerm CLK] connect [lindex $taps $region]
    lappend gate_sites [list $copy $gate $region $sinks]
  }
}
puts "Clock gates: [llength $gates] from synthesis, $copies copies added"

# Move gates toward their taps
# Each gate starts at the centre of its registers and moves toward its tap as far as the setup slack of its enable allows. The budget keeps 1.0 ns for the earlier clock at the gate and counts 0.6 ns for each millimetre of buffered enable wire.
set enable_reserve 1.0
set enable_delay_per_um 0.6e-3
set moved_whole 0
foreach site $gate_sites {
  lassign $site copy gate region sinks
  set centre_x 0.0
  set centre_y 0.0
  foreach sink $sinks {
    lassign [pin_location $sink] x y
    set centre_x [expr {$centre_x + $x / [llength $sinks]}]
    set centre_y [expr {$centre_y + $y / [llength $sinks]}]
  }
  set tap_x [expr {$core_left + ($region + 0.5) * $region_width}]
  set distance [expr {hypot($tap_x - $centre_x, $root_y - $centre_y)}]
  set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
  set reach [expr {max(0.0, ($slack - $enable_reserve) / $enable_delay_per_um)}]
  set share [expr {$distance > 0.0 ? min(1.0, $reach / $distance) : 1.0}]
  if {$share == 1.0} {
    incr moved_whole
  }
  $copy setLocation [ord::microns_to_dbu [expr {$centre_x + ($tap_x - $centre_x) * $share}]] \
    [ord::microns_to_dbu [expr {$centre_y + ($root_y - $centre_y) * $share}]]
  $copy setPlacementStatus PLACED
}
puts "Clock gates placed: [llength $gate_sites], $moved_whole of them at their tap"

# Legalize the new cells
global_connect
detailed_placement

# Build the leaf trees
# The tree builder works only on the listed nets below the taps, so the trunk and the distribution tree stay as built. Liberty's fanout limit of 8 binds clock nets too, hence clusters of at most eight sinks.
set leaf_nets [lmap net $taps {$net getName}]
dict for {region net} $free_nets {
  lappend leaf_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Hang the ungated axi_clk registers on one branch
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_free_net [odb::dbNet_create $block clock_free_axi_net]
$axi_free_net setSigType CLOCK
set axi_count 0
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    $iterm disconnect
    $iterm connect $axi_free_net
    incr axi_count
  }
}
set axi_pin_box [[$block findBTerm axi_clk] getBBox]
set axi_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_free_axi]
[$axi_buffer findITerm A] connect $axi_net
[$axi_buffer findITerm X] connect $axi_free_net
$axi_buffer setLocation [expr {[$core xMin] + [ord::microns_to_dbu 20.0]}] [$axi_pin_box yMin]
$axi_buffer setPlacementStatus PLACED
lappend leaf_nets [$axi_net getName] [$axi_free_net getName]
puts "axi_clk: $axi_count ungated registers on one branch"
global_connect
detailed_placement

# The leaf trees drive clusters of at most eight registers over less than a region. Offered buf_16, the tree builder took it for all 1,890 of its buffers, 86,000 um2 of the block; offered buf_2 to buf_8, it took buf_8 for all of them, whose internal energy per edge is twice that of buf_4. Given buf_4 alone, it builds the same trees in buf_4 (offered buf_2 as well, it took none). On run r10's placement that took the clock tree stage's full-load estimate from 49.04 to 48.31 mW, with the leaves sized as below in both, and the balanced clk branches spread over 0.235 ns where they had spread over 0.152 ns.
clock_tree_synthesis -clk_nets [join $leaf_nets " "] \
  -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -no_insertion_delay -dont_use_dummy_load -apply_ndr none -repair_clock_nets

# Split clock nets over the fanout limit
# The tree builder's root buffer on a large gated net can drive up to 16 leaf buffers. Such a buffer gets a twin on the same input, which takes the eastern half of the loads. The twin adds a load to the net above, so the passes repeat until no clock net is over the limit.
set twins 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list [lindex [pin_location $iterm] 0] $iterm]
      }
    }
    if {[llength $loads] <= 8 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set moved [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set twin_net [add_clock_buffer [[$driver findITerm A] getNet] [[$driver getMaster] getName] clock_twin_$twins \
      [lindex [lindex $moved 0] 0] [lindex [pin_location [$driver findITerm X]] 1]]
    foreach entry $moved {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr split
    incr twins
  }
  if {$split == 0} {
    break
  }
}
puts "Clock nets split for fanout: $twins"
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# Merge half-full leaves
# The tree builder's H-tree halves each region until it holds eight sinks or fewer, so that its leaves drive five registers on average. Where one buffer drives two leaf buffers that together drive eight registers or fewer, the nearer pair is merged: one leaf takes the other's registers and moves to their centre, and the other is removed. Every register keeps the number of buffers above it. On run r10's placement 186 pairs were merged, and the full-load estimate fell from 48.31 to 48.08 mW.
proc drives_registers_only {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
proc register_pins {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
set parents {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend parents $inst
  }
}
set merged_leaves 0
set removed [dict create]
foreach parent $parents {
  if {[dict exists $removed $parent]} {
    continue
  }
  set output [expr {[$parent findITerm X] ne "NULL" ? [$parent findITerm X] : [$parent findITerm GCLK]}]
  set leaves {}
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$load getName]] && [drives_registers_only $load]} {
      lappend leaves [list $load [llength [register_pins $load]] {*}[pin_location [$load findITerm X]]]
    }
  }
  set leaves [lsort -integer -index 1 $leaves]
  set used {}
  foreach first $leaves {
    lassign $first keep count x y
    if {$keep in $used} {
      continue
    }
    set best ""
    set best_distance 1e9
    foreach second $leaves {
      lassign $second other other_count other_x other_y
      if {$other eq $keep || $other in $used || $count + $other_count > 8} {
        continue
      }
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    lappend used $keep $best
    set net [[$keep findITerm X] getNet]
    foreach iterm [register_pins $best] {
      $iterm disconnect
      $iterm connect $net
    }
    set centre_x 0.0
    set centre_y 0.0
    set pins [register_pins $keep]
    foreach iterm $pins {
      lassign [pin_location $iterm] px py
      set centre_x [expr {$centre_x + $px / [llength $pins]}]
      set centre_y [expr {$centre_y + $py / [llength $pins]}]
    }
    $keep setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
    $keep setPlacementStatus PLACED
    set empty [[$best findITerm X] getNet]
    dict set removed $best 1
    odb::dbInst_destroy $best
    odb::dbNet_destroy $empty
    incr merged_leaves
  }
}
puts "Leaves merged: $merged_leaves"
global_connect
detailed_placement
estimate_parasitics -placement

# Size the leaf trees
# The tree builder gave every one of its buffers sg13g2_buf_8, whose internal energy per edge is 3.8 times that of sg13g2_buf_2 and whose input is 3.3 times larger, while a cluster of at most eight registers needs far less drive. Each buffer that drives only registers starts at sg13g2_buf_2 and steps up a size while a load of its net sees more than the sizing slew at the slow corner. The branch buffers above them keep the tree builder's size, so that the branches' latencies stay close; with every buffer sized this way, the branches' latencies spread over 1.2 ns before balancing where they had spread over 0.7 ns. The sizing slew of 0.125 ns at the slow corner stays 10 ps below the limit of the slew pass further down (0.135 ns), which leaves sign-off's 150 ps at the typical corner its margin for routing.
set leaf_sizing_slew 0.125
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match clock_twin_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ni $leaf_sizes} {
    continue
  }
  set registers_only 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_*dfrbp* [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    lappend leaf_buffers $inst
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
  }
}
estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
  set enlarged 0
  foreach inst $leaf_buffers {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
    }
    set size [lsearch $leaf_sizes [[$inst getMaster] getName]]
    if {$worst > $leaf_sizing_slew && $size < [llength $leaf_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
      incr enlarged
    }
  }
  estimate_parasitics -placement
  puts "Leaf sizing pass $pass: $enlarged buffers enlarged"
  if {$enlarged == 0} {
    break
  }
}
set counts [dict create]
foreach inst $leaf_buffers {
  dict incr counts [[$inst getMaster] getName]
}
puts "Leaf buffers: [llength $leaf_buffers], sizes $counts"
detailed_placement
estimate_parasitics -placement

# Balance the branches
# Each gate and free branch is one branch. The 80th percentile of the branch latencies in a domain, taken once after the tree is built, is its target, since a branch can be slowed but not sped up. A branch more than half a balance buffer early gets one more buffer after its driver in each round, on the gated side, so that the padding stops with its gate.
# The SRAM clocks are left early. An SRAM's port gate drives its clock pin alone, so its branch is the shortest of all, and padding it to the target took four to six buffers at each pin in run r13. The SRAM's address and data pins ask 0.7 to 0.95 ns of hold at the slow corner, and the padding made the hold stage put 714 delay cells in front of them, 0.43 mW at full load. An early SRAM clock gives the read path, from the SRAM clock to the capture registers, the same time more, and takes it from the write path into the SRAM, which had about 5 ns to spare. At the fast corner the SRAM's clock to output of about 1.8 ns still covers the capture registers' hold.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}
proc branch_latency {inst output} {
  set arrivals {}
  foreach leaf [clock_leaves [[$inst findITerm $output] getNet]] {
    set arrival [get_property [get_pins [[$leaf getInst] getName]/[[$leaf getMTerm] getName]] arrival_max_rise]
    if {$arrival eq ""} {
      error "no clock arrival at [[$leaf getInst] getName]/[[$leaf getMTerm] getName]"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "clock branch [$inst getName] drives no clock pin"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set branches {}
set latencies [dict create]
set sram_branches 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set branch [list $inst CLK GCLK]
  } elseif {[string match clock_free_* [$inst getName]]} {
    set branch [list $inst A X]
  } else {
    continue
  }
  set sram_clock 1
  foreach leaf [clock_leaves [[$inst findITerm [lindex $branch 2]] getNet]] {
    if {![[[$leaf getInst] getMaster] isBlock]} {
      set sram_clock 0
    }
  }
  if {$sram_clock} {
    incr sram_branches
    continue
  }
  set domain [clock_source [$inst findITerm [lindex $branch 1]]]
  lappend branches [list {*}$branch $domain]
  dict lappend latencies $domain [branch_latency $inst [lindex $branch 2]]
}
puts "SRAM clock branches left unbalanced: $sram_branches"
set targets [dict create]
dict for {domain values} $latencies {
  set sorted [lsort -real $values]
  dict set targets $domain [lindex $sorted [expr {int(0.8 * ([llength $sorted] - 1))}]]
  puts [format "Branches on %s: %d, latency %.3f to %.3f ns, target %.3f ns" $domain [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] [dict get $targets $domain]]
}
set balance_step 0.11
set padding 0
for {set round 1} {$round <= 6} {incr round} {
  set inserted 0
  foreach branch $branches {
    lassign $branch inst input output domain
    if {[branch_latency $inst $output] < [dict get $targets $domain] - $balance_step / 2.0} {
      set driver [$inst findITerm $output]
      set net [$driver getNet]
      lassign [pin_location $driver] x y
      $driver disconnect
      set inner [odb::dbNet_create $block clock_balance_${padding}_net]
      $inner setSigType CLOCK
      $driver connect $inner
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clock_balance_$padding]
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
      incr padding
      incr inserted
    }
  }
  puts "Balance round $round: $inserted buffers added"
  if {$inserted == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set spread [dict create]
foreach branch $branches {
  lassign $branch inst input output domain
  dict lappend spread $domain [branch_latency $inst $output]
}
dict for {domain values} $spread {
  puts [format "Balanced %s: latency %.3f to %.3f ns" $domain [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Hold the clock slew
# Sign-off limits clock-pin slew to 150 ps at the typical corner, where the tree is not timed. A pin's slew at typical never exceeds its slew at slow, whose cells are slower on the same wires, so the tree is held to 0.135 ns at slow and 15 ps are left for routing. In run r07 a limit of 0.19 ns at slow left a pin at 0.152 ns at typical, since leaf wires, which don't scale with the corner, set most of the slew. A net over the limit gets the next larger buffer, or a buffer after its gate.
set clock_slew_limit 0.135
set larger_buffer {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set slew_fixes 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_pin $iterm
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        lappend loads $iterm
      }
    }
    if {$driver eq "" || $worst <= $clock_slew_limit} {
      continue
    }
    set master [[$driver getMaster] getName]
    set load_x 0.0
    set load_y 0.0
    foreach iterm $loads {
      lassign [pin_location $iterm] x y
      set load_x [expr {$load_x + $x / [llength $loads]}]
      set load_y [expr {$load_y + $y / [llength $loads]}]
    }
    lassign [pin_location $driver_pin] driver_x driver_y

    # Repeat a long leaf wire
    # A driver far from its loads gives a wire-bound slew that no larger driver mends (0.37 ns behind buf_16 over 900 um in run r07), so the loads move to a buffer at their centre. A long wire feeds that buffer, with a repeater for each further 500 um, because every repeater adds about 0.12 ns to these sinks' latency.
    set reach [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    if {$reach > 100.0} {
      foreach iterm $loads {
        $iterm disconnect
      }
      set count [expr {max(1, int(ceil($reach / 500.0)))}]
      set feed $net
      for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$driver_x + ($load_x - $driver_x) * $i / double($count)}]
        set y [expr {$driver_y + ($load_y - $driver_y) * $i / double($count)}]
        set feed [add_clock_buffer $feed sg13g2_buf_8 clock_slew_${slew_fixes}_$i $x $y]
      }
      foreach iterm $loads {
        $iterm connect $feed
      }
      puts [format "Clock net %s: slew %.3f ns, %d loads %.0f um from %s, %d repeaters" [$net getName] $worst \
        [llength $loads] $reach $master $count]
    } elseif {[dict exists $larger_buffer $master]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set output [$driver findITerm GCLK]
      lassign [pin_location $output] x y
      $output disconnect
      set inner [odb::dbNet_create $block clock_slew_${slew_fixes}_net]
      $inner setSigType CLOCK
      $output connect $inner
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_slew_$slew_fixes]
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $buffer setPlacementStatus PLACED
    } else {
      puts [format "Clock net %s: slew %.3f ns behind %s, which has no larger size" [$net getName] $worst $master]
      continue
    }
    incr slew_fixes
    incr changed
  }
  puts "Clock slew pass $pass: $changed drivers enlarged or buffered"
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set worst_clock_slew 0.0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst_clock_slew [expr {max($worst_clock_slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
    }
  }
}
puts [format "Clock slew: %d fixes, worst clock pin %.3f ns at slow, limit %.3f ns" $slew_fixes $worst_clock_slew $clock_slew_limit]

# Read the constraints again
# Port budgets count from the mean clock arrival, which only the built tree gives.
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock {clk axi_clk}

# Rebuild the scan enable distribution
# Placement repair leaves scan_en a deep tree of sg13g2_buf_2, and the gate copies above join it wherever their original hung, which in run r19 put 6.29 ns between the pin and a gate's test enable. The tree is rebuilt from the loads' final places in the clock tree's shape: a trunk to the centre, three binary levels to one tap a region, and below each tap a cluster tree of the same depth in every region, so every load sees about the same delay.
proc scan_enable_groups {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set groups [expr {int(ceil([llength $items] / 8.0))}]
  set split [expr {int(ceil($groups / 2.0)) * 8}]
  return [concat [scan_enable_groups [lrange $items 0 [expr {$split - 1}]]] \
    [scan_enable_groups [lrange $items $split end]]]
}
proc add_scan_buffer {net master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  if {$net ne ""} {
    [$inst findITerm A] connect $net
  }
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}
proc add_scan_wire {net name x0 y0 x1 y1} {
  global repeater_distance
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $repeater_distance)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [add_scan_buffer $net sg13g2_buf_16 ${name}_$i $x $y]
  }
  return $net
}

# Collect the old tree
set scan_root_net [[$block findBTerm scan_en] getNet]
set scan_loads {}
set scan_old_buffers {}
set pending [list $scan_root_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend scan_old_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      error "scan enable tree holds inverter [$inst getName]"
    } else {
      lappend scan_loads $iterm
    }
  }
}
set scan_load_count [llength $scan_loads]
# Remove the old buffers with the resizer, which keeps the timer in step. Destroyed in the database, they made the next repair_design stop with ORD-2018.
remove_buffers {*}[lmap inst $scan_old_buffers {$inst getName}]
set scan_loads {}
foreach iterm [$scan_root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_loads $iterm
  }
}
if {[llength $scan_loads] != $scan_load_count} {
  error "scan_en has [llength $scan_loads] loads once its buffers are removed, expected $scan_load_count"
}
foreach iterm $scan_loads {
  $iterm disconnect
}

# Build the trunk and the taps
set scan_pin_box [[$block findBTerm scan_en] getBBox]
set scan_pin_x [ord::dbu_to_microns [$scan_pin_box xMax]]
set scan_pin_y [ord::dbu_to_microns [expr {([$scan_pin_box yMin] + [$scan_pin_box yMax]) / 2}]]
set nodes [list [list [add_scan_wire $scan_root_net scan_enable_trunk $scan_pin_x $scan_pin_y $root_x $root_y] $root_x]]
for {set level 1} {$level <= $tree_levels} {incr level} {
  set half [expr {($core_right - $core_left) / (2 << $level)}]
  set children {}
  foreach node $nodes {
    lassign $node net x
    foreach child_x [list [expr {$x - $half}] [expr {$x + $half}]] {
      lappend children [list [add_scan_wire $net scan_enable_branch_${level}_[llength $children] $x $root_y $child_x $root_y] $child_x]
    }
  }
  set nodes $children
}
set scan_taps [lmap node $nodes {lindex $node 0}]

# Build the cluster trees
set region_items [dict create]
foreach iterm $scan_loads {
  lassign [pin_location $iterm] x y
  dict lappend region_items [region_of $x] [list $x $y $iterm]
}
set scan_levels 1
dict for {region items} $region_items {
  set count [llength $items]
  set levels 1
  while {$count > 8 ** ($levels + 1)} {
    incr levels
  }
  set scan_levels [expr {max($scan_levels, $levels)}]
}
set scan_buffers 0
dict for {region items} $region_items {
  for {set level 1} {$level <= $scan_levels} {incr level} {
    set master [expr {$level == 1 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set next {}
    foreach group [scan_enable_groups $items] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set name scan_enable_${level}_$scan_buffers
      set net [add_scan_buffer "" $master $name $x $y]
      foreach item $group {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [[$block findInst $name] findITerm A]]
      incr scan_buffers
    }
    set items $next
  }
  foreach item $items {
    [lindex $item 2] connect [lindex $scan_taps $region]
  }
}
puts [format "Scan enable: %d loads, %d buffers removed, %d taps, %d cluster levels of %d buffers added" \
  [llength $scan_loads] [llength $scan_old_buffers] [llength $scan_taps] $scan_levels $scan_buffers]
global_connect
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -corner slow -from [get_ports scan_en] -format full -digits 3

# Repair setup
# The margin covers what routing loses against placement estimates, as at placement.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20
repair_setup 0.4

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of new cells
global_connect
check_supplies

# Report timing
estimate_parasitics -placement
report_corners "clock tree"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(FLOW_OUTPUT)
