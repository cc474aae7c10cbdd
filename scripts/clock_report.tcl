# Clock latency and skew report

# Check the inputs
set corner [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "slow"}]
set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "build/flow/final/vts.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : "build/flow/final/vts.spef"}]
set sdc_files [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : ""}]
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib} \
  typ {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib}]
if {![dict exists $libraries $corner]} {
  error "unknown corner '$corner', expected slow, typ or fast"
}
if {[llength $sdc_files] == 0} {
  error "FLOW_SDC names no constraint files"
}
foreach path [list $database {*}$sdc_files {*}[expr {$parasitics eq "" ? {} : [list $parasitics]}]] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# Read the design at one corner
# One corner per session, as sign-off times it, so that no latency mixes two corners.
puts "Reading $database at the $corner corner"
set cell_lib [lindex [dict get $libraries $corner] 0]
set sram_lib [lindex [dict get $libraries $corner] 1]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_lib
read_db $database
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
if {$parasitics eq ""} {
  puts "No SPEF given: wire parasitics are estimated from placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "Reading $parasitics"
  read_spef $parasitics
}

# Check that the clocks have trees
# A clock port that drives more than eight pins directly has no tree yet, and its latencies would mean nothing.
foreach clock {clk axi_clk} {
  set loads 0
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 || $loads > 8} {
    error "clock port $clock drives $loads pins directly: no clock tree in $database"
  }
}

# Measure clock pins
# Latency is the late rising arrival at the pin, with the SDC's derates.
proc latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}
proc summary {values} {
  if {[llength $values] == 0} {
    error "empty group of clock pins"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}
proc register_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock pin [get_full_name $pin] has [llength $clocks] clocks"
  }
  return [get_full_name $clocks]
}

# Collect register and SRAM clock pins
puts "Collecting clock pins"
set clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock]} {
    dict lappend clock_pins [register_clock $pin] $pin
  }
}
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x16_c2_bm_bist"]
if {[llength $srams] == 0} {
  error "no SRAM in $database"
}
foreach sram $srams {
  foreach port {A_CLK B_CLK} {
    set pin [get_pins [get_full_name $sram]/$port]
    dict lappend clock_pins [register_clock $pin] $pin
  }
}
foreach clock {clk axi_clk} {
  if {![dict exists $clock_pins $clock]} {
    error "no clock pins on $clock"
  }
}

# Report insertion delay and skew of each clock
puts ""
puts "Clock tree at the $corner corner (ns)"
puts [format "%-34s %6s %7s %7s %7s %7s" group pins mean min max skew]
foreach clock {clk axi_clk} {
  lassign [summary [lmap pin [dict get $clock_pins $clock] {latency $pin}]] count mean low high spread
  puts [format "%-34s %6d %7.3f %7.3f %7.3f %7.3f" "$clock, all sinks" $count $mean $low $high [expr {$high - $low}]]
}
# The SRAM clocks are not balanced with the registers (see the bank table below), so the registers have a line of their own.
set register_arrivals {}
foreach pin [dict get $clock_pins clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
    lappend register_arrivals [latency $pin]
  }
}
if {[llength $register_arrivals] != [llength [dict get $clock_pins clk]] - 2 * [llength $srams]} {
  error "clk has [llength [dict get $clock_pins clk]] sinks, of which [llength $register_arrivals] registers, and [llength $srams] SRAMs"
}
lassign [summary $register_arrivals] count mean low high spread
puts [format "%-34s %6d %7.3f %7.3f %7.3f %7.3f" "clk, registers" $count $mean $low $high [expr {$high - $low}]]

# Name the sinks that set the skew
set arrivals [lsort -real -index 0 [lmap pin [dict get $clock_pins clk] {list [latency $pin] [get_full_name $pin]}]]
foreach {label entries} [list earliest [lrange $arrivals 0 4] latest [lreverse [lrange $arrivals end-4 end]]] {
  foreach entry $entries {
    puts [format "  clk %-8s %7.3f %s" $label {*}$entry]
  }
}

# Report the clock pin slew
# Sign-off holds every clock pin to 150 ps at the typical corner.
set worst_slew 0.0
set worst_pin ""
set over_limit 0
set slew_pins 0
dict for {clock pins} $clock_pins {
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    incr slew_pins
    if {$slew > 0.150} {
      incr over_limit
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "%-34s %6d worst %.3f ns at %s, %d pins over 0.150 ns" "clock pin slew" $slew_pins $worst_slew $worst_pin $over_limit]

# Report the registers on port paths
# Each data port's first or last register, found through the logic. Clocks, resets and the static test controls are left out. The last column is the largest distance from the group's mean.
set excluded {clk axi_clk rst_n axi_rst_n scan_en test_mode}
set port_registers [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in $excluded} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin] == 1 && [get_property $clock_pin is_register_clock]} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name $pin] $pin
    }
  }
}
set groups [dict create]
dict for {name pin} $port_registers {
  dict lappend groups [register_clock $pin] [latency $pin]
}
foreach clock {clk axi_clk} {
  if {![dict exists $groups $clock]} {
    error "no port registers on $clock"
  }
  lassign [summary [dict get $groups $clock]] count mean low high spread
  puts [format "%-34s %6d %7.3f %7.3f %7.3f %7.3f" "$clock, port registers" $count $mean $low $high $spread]
}

# Report each bank
# The SRAM clock pins against the registers that they meet: the read capture registers behind B_DOUT, the bank's write registers ahead of the A port, and the issue register ahead of B_ADDR. A positive skew means the SRAM pin sees the clock later.
puts ""
puts "Banks at the $corner corner (ns)"
puts [format "%-6s %7s %7s %8s %8s %8s %9s %9s %9s" bank A_CLK B_CLK capture write issue "B-capture" "A-write" "B-issue"]
foreach sram [lsort -dictionary [lmap sram $srams {get_full_name $sram}]] {
  if {![regexp {g_bank\[([0-9]+)\]} $sram -> bank]} {
    error "SRAM $sram is not inside a numbered bank"
  }
  set a_clock [latency [get_pins $sram/A_CLK]]
  set b_clock [latency [get_pins $sram/B_CLK]]
  set capture {}
  foreach pin [get_fanout -from [get_pins $sram/B_DOUT*] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin] == 1 && [get_property $clock_pin is_register_clock]} {
      lappend capture [latency $clock_pin]
    }
  }
  set write {}
  foreach pin [get_fanin -to [get_pins "$sram/A_ADDR* $sram/A_DIN*"] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend write [latency $pin]
    }
  }
  set issue {}
  foreach pin [get_fanin -to [get_pins $sram/B_ADDR*] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend issue [latency $pin]
    }
  }
  set capture_mean [lindex [summary $capture] 1]
  set write_mean [lindex [summary $write] 1]
  set issue_mean [lindex [summary $issue] 1]
  puts [format "%-6s %7.3f %7.3f %8.3f %8.3f %8.3f %9.3f %9.3f %9.3f" $bank $a_clock $b_clock \
    $capture_mean $write_mean $issue_mean [expr {$b_clock - $capture_mean}] [expr {$a_clock - $write_mean}] \
    [expr {$b_clock - $issue_mean}]]
}
puts ""
puts "Clock report at the $corner corner: done"
