# The worst setup endpoints over every path group, with the logic depth of
# each path: cells between its start and its end, and those among them that
# are not buffers or inverters.
proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out [format "%-8s %5s %5s  %s" slack cells logic "startpoint -> endpoint"]
  foreach end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set cells 0
    set logic 0
    set start ""
    foreach pin [[$end path] pins] {
      set start [get_full_name $pin]
      if {[get_property $pin is_register_clock] || [$pin is_top_level_port]} break
      if {[get_property $pin direction] ne "output"} continue
      incr cells
      set master [get_property [$pin instance] ref_name]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { incr logic }
    }
    set endpoint [get_full_name [lindex [[$end path] pins] 0]]
    puts $out [format "%8.3f %5d %5d  %s -> %s" [expr {[$end slack] * 1e9}] $cells $logic $start $endpoint]
  }
  close $out
}
