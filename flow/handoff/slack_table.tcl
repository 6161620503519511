# worst setup and hold slack at every signal port, written as a table
proc slack_ns {port side} {
  set ends [find_timing_paths -[expr {[get_property $port direction] eq "input" ? "from" : "to"}] $port \
    -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return -
  }
  return [format %.4f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

proc write_slack_table {path} {
  set table [open $path w]
  set constrained 0
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set setup [slack_ns $port max]
    set hold [slack_ns $port min]
    if {$setup ne "-" || $hold ne "-"} {
      incr constrained
    }
    puts $table [format "%-20s %-6s %10s %10s" [get_full_name $port] $direction $setup $hold]
  }
  close $table

  # a table with no timed port means the constraints did not bind
  if {!$constrained} {
    puts "no port is timed"
    exit 1
  }
  puts "$constrained ports timed"
}
