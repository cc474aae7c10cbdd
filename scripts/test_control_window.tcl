# Test control change window

# Check the inputs
set corner [expr {[info exists ::env(WINDOW_CORNER)] ? $::env(WINDOW_CORNER) : "slow"}]
set database [expr {[info exists ::env(WINDOW_DB)] ? $::env(WINDOW_DB) : "build/flow/final/vts.odb"}]
set parasitics [expr {[info exists ::env(WINDOW_SPEF)] ? $::env(WINDOW_SPEF) : "build/flow/final/vts.spef"}]
set sdc_files [expr {[info exists ::env(WINDOW_SDC)] ? $::env(WINDOW_SDC) : ""}]
set limits_doc [expr {[info exists ::env(WINDOW_LIMITS_DOC)] ? $::env(WINDOW_LIMITS_DOC) : "doc/integration.rst"}]
set parasitics_note [expr {[info exists ::env(WINDOW_SPEF_NOTE)] ? $::env(WINDOW_SPEF_NOTE) : "as extracted"}]
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib}]
if {![dict exists $libraries $corner]} {
  error "unknown corner '$corner', expected slow or fast"
}
if {[llength $sdc_files] == 0} {
  error "WINDOW_SDC names no constraint files"
}
foreach path [list $database $parasitics $limits_doc {*}$sdc_files] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# Read the published limits from the integration notes
set handle [open $limits_doc]
set text [regsub -all {\s+} [read $handle] " "]
close $handle
set pattern {Change both ports between ([0-9.]+) ns and ([0-9.]+) ns after a rising edge of ``clk`` at the block's pin, and between ([0-9.]+) ns and ([0-9.]+) ns after a rising edge of ``axi_clk``}
if {![regexp $pattern $text -> clk_from clk_to axi_from axi_to]} {
  error "$limits_doc gives no change window in the expected sentence"
}
set published [dict create clk [list $clk_from $clk_to] axi_clk [list $axi_from $axi_to]]

# Read the design at one corner
puts "Reading $database at the $corner corner, parasitics $parasitics_note"
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[lindex [dict get $libraries $corner] 0]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[lindex [dict get $libraries $corner] 1]
read_db $database
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $parasitics

# Time the test controls from each clock edge
# Sign-off holds scan_en and test_mode constant in every mode, so it times no path from them. Here each port changes at a rising edge of a clock at the block's pin, and the slack of its earliest and latest path gives the part of the period in which it may change.
set ports {scan_en test_mode}
set clocks {clk axi_clk}

# Find the window of each port and clock, and compare it with the published limits
set failed 0
foreach clock $clocks {
  set_input_delay 0.0 -clock $clock [get_ports $ports]
  set period [get_property [get_clocks $clock] period]
  set earliest 0.0
  set latest $period
  foreach port $ports {
    foreach path_delay {min max} {
      set paths [find_timing_paths -path_delay $path_delay -from [get_ports $port] \
        -to [all_registers -clock $clock] -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "no $path_delay path from $port to a register on $clock"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$path_delay eq "min"} {
        set earliest [expr {max($earliest, -$slack)}]
        puts [format "%-9s %-7s hold slack %7.3f ns at %s" $port $clock $slack $endpoint]
      } else {
        set latest [expr {min($latest, $slack)}]
        puts [format "%-9s %-7s setup slack %6.3f ns at %s" $port $clock $slack $endpoint]
      }
    }
  }
  lassign [dict get $published $clock] from to
  set verdict [expr {$earliest <= $from && $from < $to && $to <= $latest ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s at the %s corner: scan_en and test_mode may change from %.3f to %.3f ns after a rising edge at the pin, period %.3f ns; published %.3f to %.3f ns, margins %.3f and %.3f ns" \
    $verdict $clock $corner $earliest $latest $period $from $to [expr {$from - $earliest}] [expr {$latest - $to}]]
}
if {$failed} {
  error "test control window: the published limits in $limits_doc lie outside the measured window"
}
puts "Test control window at the $corner corner: done"
