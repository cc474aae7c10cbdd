# Timed ports

# List the data ports that start or end a timed path
# Clock sources are left out. Each port takes one path search, the late one first.
proc timed_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach direction {input output} ports_of_direction [list [all_inputs] [all_outputs]] {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach port $ports_of_direction {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        continue
      }
      foreach min_max {max min} {
        if {[llength [find_timing_paths $option $port -path_delay $min_max]] > 0} {
          lappend ports "$direction $name"
          break
        }
      }
    }
  }
  return [lsort $ports]
}

# Write the list to a file
proc write_ports {ports file_name} {
  set handle [open $file_name w]
  puts $handle [join $ports \n]
  close $handle
}
