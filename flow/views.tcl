# Hand-off views

set database $::env(FLOW_INPUT)
set views_dir $::env(FLOW_OUTPUT)
set config $::env(SIGNOFF_CONFIG)
set session_dir [file join [file dirname [info script]] views]
set clock_report [file join [file dirname [info script]] .. scripts clock_report.tcl]
set threads [ord::thread_count]
set start_time [clock seconds]

# Find the layout that sign-off reads
# DRC and LVS read the GDS of the configuration's [files] table, in which $flow stands for the flow's build folder. The database's folder two levels up takes its place, and [files] odb must then name the database itself.
foreach path [list $database $config] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}
set signoff_files [exec python3 -c {
import sys
import tomllib
with open(sys.argv[1], "rb") as handle:
    files = tomllib.load(handle).get("files", {})
print(files.get("odb", ""), files.get("gds", ""))
} $config]
set flow_dir [file dirname [file dirname [file normalize $database]]]
lassign [string map [list {$flow} $flow_dir] $signoff_files] signoff_odb gds
if {$gds eq "" || [file normalize $signoff_odb] ne [file normalize $database]} {
  error "views: $config names odb '$signoff_odb' and gds '$gds' under $flow_dir, not the database $database"
}
if {![file isfile $gds]} {
  error "missing input $gds"
}

# Read the modes
# Each mode's constraint files are taken from the sign-off configuration, so the views are timed as sign-off times the block.
set modes [exec python3 -c {
import sys
import tomllib
with open(sys.argv[1], "rb") as handle:
    for mode in tomllib.load(handle).get("mode", []):
        print(mode["name"], "{" + " ".join(mode["sdc"]) + "}")
} $config]
foreach mode {func shift} {
  if {![dict exists $modes $mode]} {
    error "$config has no mode $mode"
  }
}

# Run one session of OpenROAD or OpenSTA
# Each session gets its settings as environment variables and logs to a file of its own. An exit status, an error or a constraint that matches nothing fails the views.
proc run_session {name tool script settings} {
  set log $::views_dir/logs/$name.log
  puts [format "views: %-18s running, log in %s" $name $log]
  set started [clock seconds]
  set saved [dict create]
  foreach {key value} $settings {
    if {[info exists ::env($key)]} {
      dict set saved $key $::env($key)
    }
    set ::env($key) $value
  }
  set command [list $tool -no_init -threads $::threads -exit $script]
  if {$tool eq "sta"} {
    set command [linsert $command 1 -no_splash]
  }
  set failed [catch {exec {*}$command >& $log}]
  foreach {key value} $settings {
    if {[dict exists $saved $key]} {
      set ::env($key) [dict get $saved $key]
    } else {
      unset ::env($key)
    }
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set flagged [regexp -all -inline -line {^.*(?:\[ERROR|^Error|(?:STA-[0-9]+|Warning).* not found|no valid objects specified).*$} $text]
  if {$failed || [llength $flagged] > 0} {
    foreach line [lrange [split [string trimright $text] \n] end-14 end] {
      puts "  $line"
    }
    error "views: $name failed ([expr {$failed ? "exit status" : "[llength $flagged] flagged lines"}], log in $log)"
  }
  puts [format "views: %-18s done in %d s" $name [expr {[clock seconds] - $started}]]
  return $text
}

# Start from an empty folder
# The folder is deleted first, so only a folder named views is taken.
if {[file tail [file normalize $views_dir]] ne "views"} {
  error "views: output folder $views_dir is not named views"
}
file delete -force $views_dir
file mkdir $views_dir/logs $views_dir/reports $views_dir/work

# Copy the layout
file copy $gds $views_dir/vts.gds
puts "views: copied $gds"

# Write the abstract and the netlists
set log [run_session layout openroad $session_dir/layout.tcl [list VIEWS_DB $database VIEWS_DIR $views_dir]]
if {![regexp -line {^Die of (\S+): (.*) um$} $log -> block_name die] || [llength $die] != 4} {
  error "views: layout session gave no die area"
}

# Check the copied layout
# The copy must equal the GDS that DRC and LVS read, by checksum and by top cell, cell count, layers and bounding box, and the bounding box must be the database's die.
set log $views_dir/logs/gds_check.log
puts [format "views: %-18s running, log in %s" gds_check $log]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set failed [catch {exec $python $session_dir/gds_check.py --reference $gds --copy $views_dir/vts.gds \
  --top $block_name --die {*}$die >& $log}]
set handle [open $log]
set text [read $handle]
close $handle
if {$failed || ![regexp -line {^GDS CHECK PASS: .*$} $text gds_line]} {
  puts -nonewline $text
  error "views: gds_check failed, log in $log"
}
puts "views: $gds_line"

# Add the antenna values to the abstract
set log $views_dir/logs/antenna_lef.log
puts [format "views: %-18s running, log in %s" antenna_lef $log]
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if {[catch {exec openroad -python -no_init $session_dir/antenna_lef.py --odb $database --lef $views_dir/vts.lef \
    --tech-lef $tech_lef >& $log}]} {
  error "views: antenna_lef failed, log in $log"
}
set handle [open $log]
set text [read $handle]
close $handle
if {![regexp -line {^ANTENNA LEF PASS: .*$} $text line]} {
  error "views: antenna_lef gave no verdict, log in $log"
}
puts "views: $line"

# Extract the parasitics
run_session extract openroad $session_dir/extract.tcl [list VIEWS_DB $database VIEWS_DIR $views_dir]

# Write the constraints of each mode at each corner
foreach mode {func shift} {
  foreach corner {slow fast} {
    run_session sdc_${mode}_$corner openroad $session_dir/sdc.tcl [list VIEWS_DB $database VIEWS_DIR $views_dir \
      VIEWS_CORNER $corner FLOW_SDC [dict get $modes $mode] VIEWS_SDC_OUTPUT $views_dir/vts_${mode}_$corner.sdc]
  }
}

# Drop the driving cells for the timing models
# write_timing_model counts the clock port's driving cell into every arc, so each model is written from its mode's constraints without set_driving_cell.
foreach mode {func shift} {
  foreach corner {slow fast} {
    set handle [open $views_dir/vts_${mode}_$corner.sdc]
    set lines [split [read $handle] \n]
    close $handle
    set model_lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set model_sdc $views_dir/work/vts_${mode}_${corner}_model.sdc
    set handle [open $model_sdc w]
    puts -nonewline $handle [join $model_lines \n]
    close $handle
    if {[string first set_driving_cell [join $model_lines \n]] >= 0} {
      error "views: $model_sdc still sets a driving cell"
    }
    puts "views: $model_sdc written without [expr {[llength $lines] - [llength $model_lines]}] set_driving_cell lines"
  }
}

# Write the timing model of each mode at each corner
# Each model has a session of its own with only its corner's Liberty loaded. With both corners loaded, the fast model would get the slow corner's clock-to-output.
foreach mode {func shift} {
  foreach corner {slow fast} {
    run_session model_${mode}_$corner openroad $session_dir/model.tcl [list VIEWS_NETLIST $views_dir/vts.v \
      VIEWS_MODE $mode VIEWS_CORNER $corner VIEWS_SDC $views_dir/work/vts_${mode}_${corner}_model.sdc \
      VIEWS_SPEF $views_dir/vts_$corner.spef VIEWS_LIBERTY $views_dir/vts_${mode}_$corner.lib]
  }
}

# Report timing and the clock tree of each mode at each corner
set slack [dict create]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set log [run_session timing_${mode}_$corner openroad $session_dir/timing.tcl [list VIEWS_DB $database \
      VIEWS_MODE $mode VIEWS_CORNER $corner VIEWS_SDC [dict get $modes $mode] \
      VIEWS_SPEF $views_dir/vts_$corner.spef VIEWS_REPORT $views_dir/reports/timing_${mode}_$corner.rpt]]
    if {![regexp -line {^Slack .*$} $log line]} {
      error "views: no slack summary for $mode at $corner"
    }
    dict set slack $mode $corner $line
    puts "views: $line"

    set log [run_session clock_${mode}_$corner openroad $clock_report [list CLOCK_REPORT_DB $database \
      CLOCK_REPORT_SPEF $views_dir/vts_$corner.spef CLOCK_REPORT_CORNER $corner FLOW_SDC [dict get $modes $mode]]]
    set first [string first "Clock tree at the" $log]
    if {$first < 0 || [string first "Clock report at the $corner corner: done" $log] < 0} {
      error "views: clock report for $mode at $corner is incomplete"
    }
    set handle [open $views_dir/reports/clock_${mode}_$corner.rpt w]
    puts -nonewline $handle [string range $log $first end]
    close $handle
  }
}

# Read the views back
set handle [open $views_dir/readback.txt w]
puts $handle "Read-back of the views in $views_dir, from $database"
puts $handle "Layout vts.gds: $gds_line"
close $handle
run_session readback openroad $session_dir/readback.tcl [list VIEWS_DIR $views_dir \
  VIEWS_NETLIST $views_dir/vts.v VIEWS_SUPPLIES 0]
run_session readback_pg openroad $session_dir/readback.tcl [list VIEWS_DIR $views_dir \
  VIEWS_NETLIST $views_dir/vts_pg.v VIEWS_SUPPLIES 1]
set clock_to_output [dict create]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set log [run_session readback_model_${mode}_$corner sta $session_dir/readback_model.tcl [list VIEWS_DIR $views_dir \
      VIEWS_MODE $mode VIEWS_CORNER $corner]]
    if {![regexp {longest clock to output ([-0-9.]+) ns} $log -> delay]} {
      error "views: no clock-to-output delay from the $mode model at $corner"
    }
    dict set clock_to_output $mode $corner $delay
  }
}
set readback_slack [dict create]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set settings [list VIEWS_DIR $views_dir VIEWS_MODE $mode VIEWS_CORNER $corner]
    if {$corner eq "slow"} {
      lappend settings VIEWS_PORTS $views_dir/work/ports_netlist_$mode.txt
    }
    set log [run_session readback_${mode}_$corner sta $session_dir/readback_sta.tcl $settings]
    if {![regexp -line {^Slack .*$} $log line]} {
      error "views: no read-back slack for $mode at $corner"
    }
    dict set readback_slack $mode $corner $line
  }
}

# Compare the read-back with the reports
# The read-back times the written netlist and constraints, the reports time the database with the project's constraint files. The written constraints hold one reference register for the port budgets, the one nearest the mean clock arrival at both corners, while a session of one corner takes the nearest at that corner. Port paths can therefore differ by a few picoseconds, so worst slack must agree to 5 ps and total slack to 5 ps for each failing endpoint.
set pattern {setup WNS (\S+) TNS (\S+) \(([0-9]+) failing\), hold WNS (\S+) TNS (\S+) \(([0-9]+) failing\)}
set handle [open $views_dir/readback.txt a]
set mismatches {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set report_line [dict get $slack $mode $corner]
    set readback_line [dict get $readback_slack $mode $corner]
    set reported [lrange [regexp -inline $pattern $report_line] 1 end]
    set read_back [lrange [regexp -inline $pattern $readback_line] 1 end]
    if {[llength $reported] != 6 || [llength $read_back] != 6} {
      error "views: unreadable slack for $mode at $corner"
    }
    set wns_difference 0.0
    set tns_difference 0.0
    foreach wns {0 3} tns {1 4} {
      set wns_difference [expr {max($wns_difference, abs([lindex $reported $wns] - [lindex $read_back $wns]))}]
      set tns_difference [expr {max($tns_difference, abs([lindex $reported $tns] - [lindex $read_back $tns]))}]
    }
    set failing [tcl::mathfunc::max 1 {*}[lmap index {2 5} {lindex $reported $index}] \
      {*}[lmap index {2 5} {lindex $read_back $index}]]
    puts $handle [format "Slack %s %s: the read-back differs from the timing report by %.3f ns in WNS and %.3f ns in TNS" \
      $mode $corner $wns_difference $tns_difference]
    if {$wns_difference > 0.005 || $tns_difference > 0.005 * $failing} {
      lappend mismatches "$mode $corner: report '$report_line', read-back '$readback_line'"
    }
  }
}
foreach mode {func shift} {
  set handle_ports [open $views_dir/work/ports_netlist_$mode.txt]
  set netlist_ports [split [string trim [read $handle_ports]] \n]
  close $handle_ports
  foreach corner {slow fast} {
    set handle_ports [open $views_dir/work/ports_${mode}_$corner.txt]
    set model_ports [split [string trim [read $handle_ports]] \n]
    close $handle_ports
    set missing [lmap port $netlist_ports {if {$port in $model_ports} continue; set port}]
    set extra [lmap port $model_ports {if {$port in $netlist_ports} continue; set port}]
    puts $handle [format "Ports of vts_%s_%s.lib: %d timed in the model, %d in the netlist, %d missing from the model, %d extra" \
      $mode $corner [llength $model_ports] [llength $netlist_ports] [llength $missing] [llength $extra]]
    if {[llength $netlist_ports] == 0 || [llength $missing] + [llength $extra] > 0} {
      lappend mismatches "vts_${mode}_$corner.lib times other ports than the netlist: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    }
  }
  set slow_delay [dict get $clock_to_output $mode slow]
  set fast_delay [dict get $clock_to_output $mode fast]
  puts $handle "Longest clock to output of the $mode models: $slow_delay ns slow, $fast_delay ns fast"
  if {$fast_delay >= $slow_delay} {
    lappend mismatches "the fast $mode model's clock-to-output ($fast_delay ns) is not below the slow one's ($slow_delay ns)"
  }
}
close $handle
if {[llength $mismatches] > 0} {
  error "views: read-back does not match: [join $mismatches {; }]"
}
puts "views: done in [expr {[clock seconds] - $start_time}] s, read-back summary in $views_dir/readback.txt"
