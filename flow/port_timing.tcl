# Port timing of one mode and corner, one row per port, side and edge
# The session reads the final database with the libraries and parasitics that
# sign-off read for this mode and corner (taken from sign-off's own session
# script in its run folder) and one SDC: the project's, or a hand-off copy.
# For each port it writes the worst setup and hold path per edge of the port,
# from a full_clock_expanded report, with the pieces that turn the path into a
# model arc at the block's pins:
#   input setup     S = data delay - driver + setup time - capture insertion
#   input hold      H = capture insertion + hold time - (data delay - driver)
#   output, longest C = arrival at the port - launch insertion
#   output, shortest  likewise on the hold path
# where an insertion runs from the clock pin (the clock port's driver taken out)
# to the register, and the data delay from the port's external delay. The
# driver is the set_driving_cell cell that the SDC puts on each input, whose
# delay is the "(in)" line of the report. Values in ps.
#
# Environment: PORT_TIMING_ODB, PORT_TIMING_SESSION (sign-off's sta.tcl of
# the mode and corner), PORT_TIMING_SDC, PORT_TIMING_OUT.

foreach name {PORT_TIMING_ODB PORT_TIMING_SESSION PORT_TIMING_SDC PORT_TIMING_OUT} {
  if {![info exists ::env($name)]} { error "port_timing: $name is not set" }
}

# Libraries and parasitics as sign-off read them
set fh [open $::env(PORT_TIMING_SESSION)]
set session [read $fh]
close $fh
if {![regexp {\nset ::so::libs \[list ([^\n]*)\]\n} $session -> libs]} {
  error "port_timing: no library list in $::env(PORT_TIMING_SESSION)"
}
if {![regexp {\nset ::so::spef "([^"]+)"\n} $session -> spef]} {
  error "port_timing: no parasitics in $::env(PORT_TIMING_SESSION)"
}
foreach lib $libs { read_liberty $lib }
read_db $::env(PORT_TIMING_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]

# One report, parsed. Returns a dict, or an empty one when no path was found.
proc path_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 4 -group_path_count 1
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} { return {} }
  set lines [split $text \n]
  set found [dict create section data clock_in {} lines 0]
  set previous ""
  set previous_text ""
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set found start $name }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set found end $name }
    # delay, time, optional edge mark, description
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]\s+)?(.*\S)\s*$} $line -> delay time mark text]} {
      dict incr found lines
      set section [dict get $found section]
      if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $text -> clock edge]} {
        dict set found $section.clock $clock
        dict set found $section.edge_time $time
      } elseif {[regexp {^(max|min)_delay$} $text]} {
        dict set found bound 1
      } elseif {$text eq "input external delay"} {
        dict set found external $time
        dict set found reference $previous
        dict set found reference_pin [lindex [split $previous_text " "] 0]
      } elseif {[regexp {^(\S+) \(in\)$} $text -> port]} {
        dict set found in.$section.$port $delay
      } elseif {[regexp {^library (setup|hold) time$} $text -> check]} {
        dict set found check $check
        dict set found check_time $delay
      } elseif {$text eq "clock uncertainty"} {
        dict set found capture_clock $previous
        dict set found capture_clock_pin [lindex [split $previous_text " "] 0]
      }
      set previous $time
      set previous_text $text
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      # the first is the end of the data path; the summary repeats it negated
      if {![dict exists $found arrival]} { dict set found arrival $time }
      dict set found section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> time]} {
      dict set found slack $time
    }
  }
  if {![dict exists $found slack] || ![dict exists $found arrival]} {
    error "port_timing: unparsed report for $args:\n$text"
  }
  return $found
}

set out [open $::env(PORT_TIMING_OUT) w]
puts $out [join {port direction side edge kind launch capture slack arc reference reference_pin other driver} \t]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc row {out port direction side edge report} {
  global clock_ports
  if {![dict size $report]} {
    puts $out [join [list $port $direction $side $edge none - - - - - - - -] \t]
    return
  }
  set slack [dict get $report slack]
  set arrival [dict get $report arrival]
  set launch_clock [expr {[dict exists $report data.clock] ? [dict get $report data.clock] : "-"}]
  if {$direction eq "input"} {
    set other [dict get $report end]
    set external [dict get $report external]
    set reference [dict get $report reference]
    if {$reference eq ""} { set reference - }
    set reference_pin [expr {[dict exists $report reference_pin] && [dict get $report reference_pin] ne "" ? [dict get $report reference_pin] : "-"}]
    set driver [expr {[dict exists $report in.data.$port] ? [dict get $report in.data.$port] : 0.0}]
    set clock [expr {[dict exists $report capture.clock] ? [dict get $report capture.clock] : "-"}]
    if {[dict exists $report check] && ![dict exists $report bound]} {
      set kind [dict get $report check]
      if {![dict exists $report capture_clock]} { error "port_timing: no capture clock in the path from $port ($side, $edge)" }
      set capture_in 0.0
      foreach clock_port $clock_ports {
        if {[dict exists $report in.capture.$clock_port]} { set capture_in [dict get $report in.capture.$clock_port] }
      }
      set insertion [expr {[dict get $report capture_clock] - [dict get $report capture.edge_time] - $capture_in}]
      set data [expr {$arrival - $external - $driver}]
      set check_time [dict get $report check_time]
      if {$kind eq "setup"} {
        # the report subtracts the setup time from the required time
        set arc [expr {$data - $check_time - $insertion}]
      } else {
        set arc [expr {$insertion + $check_time - $data}]
      }
    } else {
      # a bound without a clocked check (set_max_delay), no model arc
      set kind bound
      set arc -
    }
  } else {
    set other [dict get $report start]
    set clock [expr {[dict exists $report capture.clock] ? [dict get $report capture.clock] : "-"}]
    set kind [expr {$side eq "max" ? "longest" : "shortest"}]
    set launch_in 0.0
    foreach clock_port $clock_ports {
      if {[dict exists $report in.data.$clock_port]} { set launch_in [dict get $report in.data.$clock_port] }
    }
    set arc [expr {$arrival - [dict get $report data.edge_time] - $launch_in}]
    set driver 0.0
    if {![dict exists $report capture_clock]} { error "port_timing: no capture clock in the path to $port ($side, $edge)" }
    set reference [expr {[dict get $report capture_clock] - [dict get $report capture.edge_time]}]
    set reference_pin [dict get $report capture_clock_pin]
  }
  if {$direction eq "input" && $reference ne "-" && [dict exists $report data.edge_time]} {
    set reference [expr {$reference - [dict get $report data.edge_time]}]
  }
  set fmt {apply {{x} { if {$x eq "-"} { return - } ; format %.4f $x }}}
  puts $out [join [list $port $direction $side $edge $kind $launch_clock $clock [{*}$fmt $slack] [{*}$fmt $arc] [{*}$fmt $reference] $reference_pin $other [{*}$fmt $driver]] \t]
}

set count 0
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {$port in $clock_ports} continue
  foreach side {max min} {
    foreach edge {rise fall} {
      if {[catch {row $out $port input $side $edge [path_report -path_delay $side -${edge}_from [get_ports $port]]} error]} {
        error "port_timing: $port $side $edge: $error"
      }
      incr count
    }
  }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  foreach side {max min} {
    foreach edge {rise fall} {
      if {[catch {row $out $port output $side $edge [path_report -path_delay $side -${edge}_to [get_ports $port]]} error]} {
        error "port_timing: $port $side $edge: $error"
      }
      incr count
    }
  }
}
close $out
puts "port_timing: $count rows in $::env(PORT_TIMING_OUT)"
