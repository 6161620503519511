# hand-off SDC from a sign-off SDC, one mode and corner
# Port delays are written only after the whole file is applied, when the clock arrival at each
# reference pin is final. A line of a kind not listed here stops the run.
foreach lib $::env(TCPA_LIBS) {
  read_liberty $lib
}
read_db $::env(TCPA_DB)

set spef $::env(TCPA_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

suppress_message STA 1010
set clock_tree_built 1
set source_sdc $::env(TCPA_SDC)
set helper /opt/signoff/sdc.tcl

# copied as they stand
set copied {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_groups
  set_clock_latency set_clock_transition set_multicycle_path set_false_path set_max_delay set_min_delay
  set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition set_max_transition
  set_max_fanout set_max_capacitance set_disable_timing
}

set output {}
set delays {}
set references {}
set switch_sources {}
set switches {}
set condition_variables {}

proc fail {line message} {
  global source_sdc
  puts stderr "$source_sdc:$line: $message"
  exit 1
}

proc emit {text} {
  lappend ::output $text
}

# bus bits are folded back to name[*] where the list holds every bit of the bus
proc port_list {objects line} {
  set names {}
  foreach object $objects {
    if {[sta::object_type $object] ne "Port"} {
      fail $line "port delay on [get_full_name $object], which is no port"
    }
    lappend names [get_full_name $object]
  }
  set given {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict incr given $bus
    }
  }
  set folded {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $given $bus] == [dict get $::bus_width $bus]} {
      if {"$bus\[*\]" ni $folded} {
        lappend folded "$bus\[*\]"
      }
      continue
    }
    lappend folded $name
  }
  return $folded
}

set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

# set_input_delay and set_output_delay with the reference words of at_mean_arrival
proc port_delay {kind line command} {
  global references
  if {![regexp {\{\*\}\$(\w+)} $command -> variable] || ![dict exists $references $variable]} {
    fail $line "port delay without a reference from at_mean_arrival: $command"
  }
  set ::captured {}
  rename ::$kind ::handoff_real_delay
  proc ::$kind {args} {
    set ::captured $args
  }
  set status [catch {uplevel #0 $command} message]
  rename ::$kind {}
  rename ::handoff_real_delay ::$kind
  if {$status} {
    fail $line $message
  }

  set words $::captured
  set sides {}
  set clock ""
  set reference ""
  set add 0
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr index]]
      }
      -reference_pin {
        set reference [lindex $words [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -add_delay {
        set add 1
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          fail $line "$kind option $word is not converted"
        }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    fail $line "expected one delay and one port list: $command"
  }
  lassign $positional value ports
  if {$reference eq ""} {
    fail $line "the reference of $clock has no pin, so the clock is not propagated"
  }
  if {![llength $sides]} {
    set sides {max min}
  }

  uplevel #0 [list ::$kind {*}$words]
  foreach side $sides {
    lappend ::delays [list $kind $side $clock $reference $value [port_list $ports $line] $add]
    emit "@delay [expr {[llength $::delays] - 1}]"
  }
}

# globals and environment variables that a command reads, also through a variable set from them
proc switches_of {text} {
  set names {}
  foreach {match name} [regexp -all -inline {::(?:env\()?(\w+)} $text] {
    lappend names $name
  }
  foreach {match variable} [regexp -all -inline {\$(\w+)} $text] {
    if {[dict exists $::switch_sources $variable]} {
      lappend names {*}[dict get $::switch_sources $variable]
    }
  }
  return [lsort -unique $names]
}

proc convert {text first_line} {
  global references copied helper
  set buffer ""
  set number $first_line
  set start $first_line
  foreach row [split $text \n] {
    if {$buffer eq ""} {
      set start $number
    }
    incr number
    append buffer $row \n
    if {![info complete $buffer]} {
      continue
    }
    set command [string trim $buffer]
    set buffer ""

    if {$command eq ""} {
      if {[lindex $::output end] ne ""} {
        emit ""
      }
      continue
    }
    if {[string index $command 0] eq "#"} {
      emit $command
      continue
    }
    if {[regexp {;} $command]} {
      fail $start "more than one command on a line: $command"
    }
    set name [lindex [regexp -inline {^\S+} $command] 0]

    switch -- $name {
      set {
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> variable clock]} {
          if {[catch {uplevel #0 $command} message]} {
            fail $start $message
          }
          dict set references $variable $clock
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival} $command]} {
          fail $start "clock arrival used other than as a reference: $command"
        } else {
          if {[catch {uplevel #0 $command} message]} {
            fail $start $message
          }
          set names [switches_of $command]
          if {[llength $names] && [regexp {^set\s+(\w+)} $command -> variable]} {
            dict set ::switch_sources $variable $names
          }
          emit $command
        }
      }
      source {
        if {$command ne "source $helper"} {
          fail $start "only the sign-off helper may be sourced: $command"
        }
        uplevel #0 $command
      }
      if {
        if {[catch {llength $command} words] || $words ni {3 5}
            || ($words == 5 && [lindex $command 3] ne "else")} {
          fail $start "if is converted with one body or with else only: $command"
        }
        set condition [lindex $command 1]
        if {[catch {uplevel #0 [list expr $condition]} taken]} {
          fail $start $taken
        }
        lappend ::switches {*}[switches_of $condition]
        foreach {match variable} [regexp -all -inline {\$(\w+)} $condition] {
          lappend ::condition_variables $variable
        }
        # the body keeps its own line numbers for messages
        if {$taken} {
          set body [lindex $command 2]
        } elseif {$words == 5} {
          set body [lindex $command 4]
        } else {
          # comments right above the if describe the branch that was left out
          while {[string index [lindex $::output end] 0] eq "#"} {
            set ::output [lrange $::output 0 end-1]
          }
          continue
        }
        set offset [regexp -all {\n} [string range $command 0 [string first $body $command]]]
        convert [string trim $body \n] [expr {$start + $offset}]
      }
      set_input_delay - set_output_delay {
        port_delay $name $start $command
      }
      default {
        if {$name ni $copied} {
          fail $start "no conversion for $name: $command"
        }
        if {[catch {uplevel #0 $command} message]} {
          fail $start $message
        }
        emit $command
      }
    }
  }
  if {[string trim $buffer] ne ""} {
    fail $start "incomplete command at end of file"
  }
}

set file [open $source_sdc]
set text [read $file]
close $file
convert $text 1
if {![llength $delays]} {
  fail 1 "no port delay found"
}

# clock arrival at each reference pin, from the full search
# The timer takes the late arrival at a reference pin for every -max delay and the early one for every
# -min delay, on outputs as on inputs, so the capture edge of an output is not the usual early one.
report_wns
set arrival {}
foreach delay $delays {
  lassign $delay kind side clock reference
  set key [list $kind $side [get_full_name $reference]]
  if {[dict exists $arrival $key]} {
    continue
  }
  set found {}
  dict for {tag seconds} [::clock_arrival::edges [lindex [$reference vertices] 0] rise $side] {
    lassign $tag path_clock corner edge
    if {$path_clock eq $clock && $edge eq "rise"} {
      lappend found $seconds
    }
  }
  if {[llength $found] != 1} {
    fail 1 "[llength $found] rising arrivals of $clock at [get_full_name $reference] for $side delays"
  }
  dict set arrival $key [sta::time_sta_ui [lindex $found 0]]
}

# comments fitted to the generated file
# A sentence that names a switch of an if tells how sign-off reads the source SDC, while the generated
# file holds the branch taken; it is dropped and the rest rewrapped. A label drops what it says of the
# mean clock arrival, since the reference lines are gone.
proc names_switch {text} {
  foreach name $::switches {
    if {[regexp "\\m$name\\M" $text]} {
      return 1
    }
  }
  return 0
}

proc fit_comments {block} {
  set lines [lmap line $block {string trim [string range $line 1 end]}]
  set label ""
  if {[regexp {^[a-z]} [lindex $lines 0]] && [string index [lindex $lines 0] end] ne "."} {
    set lines [lassign $lines label]
    regsub { against the mean clock arrival$} $label {} label
    if {[names_switch $label]} {
      set label ""
    }
  }

  set sentences {}
  set sentence {}
  foreach word [regexp -all -inline {\S+} [join $lines]] {
    lappend sentence $word
    if {[string index $word end] eq "."} {
      lappend sentences [join $sentence]
      set sentence {}
    }
  }
  if {[llength $sentence]} {
    lappend sentences [join $sentence]
  }
  set kept [lmap sentence $sentences {
    if {[names_switch $sentence]} continue
    set sentence
  }]

  set result {}
  if {$label ne ""} {
    lappend result "# $label"
  }
  if {[llength $kept] == [llength $sentences]} {
    return [concat $result [lmap line $lines {string cat "# " $line}]]
  }
  set row "#"
  foreach word [regexp -all -inline {\S+} [join $kept]] {
    if {[string length "$row $word"] > 100 && $row ne "#"} {
      lappend result $row
      set row "#"
    }
    append row " " $word
  }
  if {$row ne "#"} {
    lappend result $row
  }
  return $result
}

# A variable that only chose a branch of an if is dropped with the if.
proc unused_condition {item} {
  if {![regexp {^set\s+(\w+)\s} $item -> variable] || $variable ni $::condition_variables} {
    return 0
  }
  foreach other $::output {
    if {[string index $other 0] ne "#" && [regexp "\\\$$variable\\M" $other]} {
      return 0
    }
  }
  return 1
}

set lines {}
set block {}
foreach item [concat $output [list @end]] {
  if {[string index $item 0] eq "#"} {
    lappend block $item
    continue
  }
  if {[llength $block]} {
    lappend lines {*}[fit_comments $block]
    set block {}
  }
  if {$item eq "@end" || ($item eq "" && [lindex $lines end] eq "") || [unused_condition $item]} {
    continue
  }
  lappend lines $item
}

# latency folded in, per clock and reference register
set latencies {}
foreach delay $delays {
  lassign $delay kind side clock reference
  set name [get_full_name $reference]
  dict set latencies [list $clock $name] $side [dict get $arrival [list $kind $side $name]]
}

set out [open $::env(TCPA_HANDOFF_SDC) w]
puts $out "# [file tail $source_sdc] in mode $::env(TCPA_MODE) at the $::env(TCPA_CORNER) corner, generated by\
  flow/handoff/write_sdc.tcl"
puts $out "# Port delays are plain numbers against the clock edge at the port, with the propagated latency to"
puts $out "# sign-off's reference register at this corner folded in: added to input delays, taken from output"
puts $out "# delays. Regenerate rather than edit."
dict for {key sides} $latencies {
  lassign $key clock name
  set words [lmap {side label} {min early max late} {
    if {![dict exists $sides $side]} continue
    format "%.3f ns %s" [dict get $sides $side] $label
  }]
  puts $out "# $clock latency [join $words {, }], to $name"
}
puts $out ""
foreach item $lines {
  if {![regexp {^@delay (\d+)$} $item -> index]} {
    puts $out $item
    continue
  }
  lassign [lindex $delays $index] kind side clock reference value ports add
  set latency [dict get $arrival [list $kind $side [get_full_name $reference]]]
  set plain [expr {$kind eq "set_input_delay" ? $value + $latency : $value - $latency}]
  puts $out [format "%s -clock %s -%s %.6f%s \[get_ports {%s}\]" $kind $clock $side $plain \
    [expr {$add ? " -add_delay" : ""}] [join $ports]]
}
close $out
puts "wrote $::env(TCPA_HANDOFF_SDC): [llength $delays] port delays, [dict size $arrival] reference arrivals"
