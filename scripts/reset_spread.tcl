# Reset spread
#
# Each reset asserts asynchronously and reaches its registers through the tree that its synchroniser drives,
# so each register sees the fall at its own time. The register handshake stays correct only while that spread
# is well inside one period of the reset's clock: the core performs an access at one edge and raises its
# acknowledge from a register one edge later, so a reset that reaches the configuration registers just
# before the access edge must reach that register or the acknowledge before the next edge (plan, Clocks and
# resets). Sign-off times each reset's release only, so this script times the assertion.
#
# For each reset it finds every asynchronous reset pin that the synchroniser's output reaches, and takes the
# tree's delay to each pin for a falling edge: the arrival at the pin less the arrival at the synchroniser's
# output, the late arrivals for the latest pin and the early ones for the earliest, with the constraints' 5%
# derates. The spread is the latest less the earliest, and it must stay within half the clock's period.

# Check the inputs
set corner [expr {[info exists ::env(SPREAD_CORNER)] ? $::env(SPREAD_CORNER) : "slow"}]
set database [expr {[info exists ::env(SPREAD_DB)] ? $::env(SPREAD_DB) : "build/flow/final/vts.odb"}]
set parasitics [expr {[info exists ::env(SPREAD_SPEF)] ? $::env(SPREAD_SPEF) : "build/flow/final/vts.spef"}]
set sdc_files [expr {[info exists ::env(SPREAD_SDC)] ? $::env(SPREAD_SDC) : ""}]
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib}]
if {![dict exists $libraries $corner]} {
  error "unknown corner '$corner', expected slow or fast"
}
if {[llength $sdc_files] == 0} {
  error "SPREAD_SDC names no constraint files"
}
foreach path [list $database $parasitics {*}$sdc_files] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# Read the design at one corner
puts "Reading $database at the $corner corner"
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[lindex [dict get $libraries $corner] 0]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[lindex [dict get $libraries $corner] 1]
read_db $database
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
read_spef $parasitics

# The arrivals of one edge at one pin, early and late, over every clock edge that reaches it
proc edge_arrivals {pin edge} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*\(\S+ [\^v]\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> rise_early rise_late fall_early fall_late]} {
      error "unparsed arrival line for [get_full_name $pin]: '$line'"
    }
    set first [expr {$edge eq "fall" ? $fall_early : $rise_early}]
    set last [expr {$edge eq "fall" ? $fall_late : $rise_late}]
    if {![string is double -strict $first] || ![string is double -strict $last]} {
      error "no $edge arrival at [get_full_name $pin]: '$line'"
    }
    lappend early $first
    lappend late $last
  }
  if {[llength $early] == 0} {
    error "no arrival at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc fall_arrivals {pin} {
  return [edge_arrivals $pin fall]
}

proc rise_arrivals {pin} {
  return [edge_arrivals $pin rise]
}

# Each reset, its synchroniser's output and the clock whose period bounds it
set resets [dict create \
  rst_n [list {u_core_reset.second_stage*/Q} clk] \
  axi_rst_n [list {u_axi_reset.second_stage*/Q} axi_clk]]

set failed 0
dict for {reset entry} $resets {
  lassign $entry source_pattern clock
  set source [get_pins $source_pattern]
  if {[llength $source] != 1} {
    error "$reset: [llength $source] pins match $source_pattern, expected one"
  }

  # Every asynchronous reset pin behind the synchroniser, through the test mode bypass, buffers and inverters
  # Each pin is kept with the number of inverters before it, which says which edge of the source asserts it.
  set pins {}
  set visited [dict create]
  set stack [list [list $source 0]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] driver inversions
    set stack [lrange $stack 0 end-1]
    set net [get_nets -of_objects $driver]
    if {[llength $net] != 1} {
      error "$reset: [get_full_name $driver] drives [llength $net] nets"
    }
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load direction] ne "input" || [dict exists $visited [get_full_name $load]]} {
        continue
      }
      dict set visited [get_full_name $load] 1
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set name [get_property $load lib_pin_name]
      if {$name eq "RESET_B"} {
        lappend pins [list $load $inversions]
      } elseif {$name eq "SCD"} {
        # A scan chain's data input, which scan_en holds off in functional operation
        continue
      } elseif {[regexp {^sg13g2_(buf|inv|mux2|antennanp|dlygate)} $master -> kind]} {
        if {$kind eq "antennanp"} {
          continue
        }
        if {$kind eq "mux2" && $name ne "A0"} {
          error "$reset reaches [get_full_name $load], not the functional input of the test mode bypass"
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend stack [list $output [expr {$inversions + ($kind eq "inv" ? 1 : 0)}]]
        }
      } else {
        error "$reset reaches [get_full_name $load] of $master, which the check does not follow"
      }
    }
  }
  if {[llength $pins] == 0} {
    error "$reset: no reset pin is reached from [get_full_name $source]"
  }

  set earliest ""
  set latest ""
  foreach entry $pins {
    lassign $entry pin inversions
    lassign [fall_arrivals $pin] early late
    if {$inversions % 2} {
      lassign [rise_arrivals $source] source_early source_late
    } else {
      lassign [fall_arrivals $source] source_early source_late
    }
    set early_delay [expr {$early - $source_early}]
    set late_delay [expr {$late - $source_late}]
    if {$earliest eq "" || $early_delay < [lindex $earliest 0]} {
      set earliest [list $early_delay [get_full_name $pin]]
    }
    if {$latest eq "" || $late_delay > [lindex $latest 0]} {
      set latest [list $late_delay [get_full_name $pin]]
    }
  }
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$period / 2.0}]
  set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s at the %s corner: %d reset pins, tree delay from %.3f ns (%s) to %.3f ns (%s), spread %.3f ns, limit %.3f ns (half of %s's %.2f ns)" \
    $verdict $reset $corner [llength $pins] [lindex $earliest 0] [lindex $earliest 1] \
    [lindex $latest 0] [lindex $latest 1] $spread $limit $clock $period]
}
if {$failed} {
  error "reset spread: a reset's assertion spreads over more than half its clock's period"
}
puts "Reset spread at the $corner corner: done"
