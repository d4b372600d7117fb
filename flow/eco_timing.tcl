# Logic ECO: threshold swaps of data cells on the patched and routed database
# The same swaps as the frozen flow's swap stage, without its clock-cell swaps:
# the ECO keeps every clock cell's master. Setup misses move their cells one
# flavour faster, and hold misses one cell one flavour slower, round by round.
source $::env(FLOW_DIR)/load.tcl

# Extracted parasitics at both corners
# They come from a session of their own, because extraction drops the router's
# patches from the database it runs on.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# One flavour faster: RVT to LVT, LVT to SLVT
proc faster {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $master] && ![string match *_SL $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Clock cells are known by the clock net that they drive.
proc clock_cell {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_driver {pin} {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match SDF* $master] || [string match ICG* $master] || [string match fakeram* $master] || [clock_cell $inst]} {
    return 0
  }
  set target [faster $master]
  if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$target] 0]
  return 1
}

# Setup
# Paths under ECO_SWAP_MARGIN (ps) count as misses, so that the swap leaves a
# margin for the sign-off's own extraction.
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SWAP_MARGIN) -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        incr swapped [swap_driver $pin]
      }
    }
  }
  utl::info FLOW 61 "setup round $round: $swapped cells one flavour faster"
  if {$swapped == 0} {
    break
  }
}

# Launching registers
# With ECO_SWAP_LAUNCH = 1, a setup miss under ECO_SWAP_MARGIN that the rounds
# above left, whose launching register has a faster flavour, moves that
# register one flavour faster. The swap stays only if every path from the
# register keeps ECO_HOLD_SWAP_MARGIN (ps) of hold at both corners, and its data
# and scan inputs keep their hold slack or that margin, and their setup slack or
# ECO_SWAP_MARGIN; otherwise it is undone.
# The register's outline, pins and clock net are unchanged.
proc launch_register {path} {
  set start [get_property [lindex [get_property $path points] 0] pin]
  set inst [get_cells -quiet -of_objects $start]
  if {$inst eq "" || ![string match SDF* [get_property $inst ref_name]]} {
    return ""
  }
  return $inst
}

proc worst_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slacks from the paths themselves
# After a register's swap, report_worst_slack in the same session can read a
# stale figure: -612.08 ps where every path read +15.78 ps, as a new session
# on the written database did too. The paths' own slacks are printed beside it.
proc report_path_slacks {} {
  foreach {delay word} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    utl::info FLOW 68 [format "worst %s slack of the paths %.2f ps" $word $worst]
  }
}

if {[info exists ::env(ECO_SWAP_LAUNCH)] && $::env(ECO_SWAP_LAUNCH)} {
  for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
    set registers [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SWAP_MARGIN) -group_path_count 500 -endpoint_path_count 1] {
      set inst [launch_register $path]
      if {$inst ne "" && [faster [get_property $inst ref_name]] ne ""} {
        dict set registers [get_full_name $inst] $inst
      }
    }
    set swapped 0
    dict for {name inst} $registers {
      set master [get_property $inst ref_name]
      set target [faster $master]
      if {[get_lib_cells -quiet */$target] eq ""} {
        continue
      }
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      set inputs {}
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
          lappend inputs $pin
        }
      }
      set setup_before [worst_slack $inputs slack_max]
      set hold_in_before [worst_slack $inputs slack_min]
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      set hold_after [worst_slack $outputs slack_min]
      set setup_after [worst_slack $inputs slack_max]
      set hold_in_after [worst_slack $inputs slack_min]
      if {$hold_after < $::env(ECO_HOLD_SWAP_MARGIN) ||
          ($hold_in_after < $hold_in_before && $hold_in_after < $::env(ECO_HOLD_SWAP_MARGIN)) ||
          ($setup_after < $setup_before && $setup_after < $::env(ECO_SWAP_MARGIN))} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        utl::info FLOW 66 [format "launch: %s stays %s (hold %.2f, at its inputs hold %.2f and setup %.2f ps)" $name $master $hold_after $hold_in_after $setup_after]
      } else {
        utl::info FLOW 65 [format "launch: %s %s to %s (hold %.2f, at its inputs hold %.2f and setup %.2f ps)" $name $master $target $hold_after $hold_in_after $setup_after]
        incr swapped
      }
    }
    utl::info FLOW 67 "launch round $round: $swapped registers one flavour faster"
    if {$swapped == 0} {
      break
    }
  }
  report_path_slacks
}

# Hold
# A path under ECO_HOLD_SWAP_MARGIN (ps) of hold moves one cell one flavour
# slower: of the drivers on the path, the one with the most setup slack, if that
# slack is at least ECO_HOLD_SETUP_SLACK. The launching flop counts, because a
# scan input is often wired straight from the flop before it on the chain; a flop
# also needs that setup slack at its own inputs.
proc slower {master} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc setup_room {inst pin} {
  set room [get_property $pin slack_max]
  if {[string match SDF* [get_property $inst ref_name]]} {
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $input slack_max]
      if {[string is double -strict $slack] && $slack < $room} {
        set room $slack
      }
    }
  }
  return $room
}

# Each round reads every path before it changes a cell, since a change
# invalidates the paths that the timer has handed out.
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set drivers {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_SWAP_MARGIN) -group_path_count 500 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
    lappend drivers $pins
  }
  set chosen [dict create]
  foreach pins $drivers {
    set best ""
    set best_room $::env(ECO_HOLD_SETUP_SLACK)
    foreach pin $pins {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[string match ICG* $master] || [string match fakeram* $master] || [slower $master] eq "" || [clock_cell $inst]} {
        continue
      }
      set room [setup_room $inst $pin]
      if {[string is double -strict $room] && $room >= $best_room} {
        set best $inst
        set best_room $room
      }
    }
    if {$best ne ""} {
      dict set chosen [get_full_name $best] $best
    }
  }
  set swapped 0
  dict for {name inst} $chosen {
    set target [slower [get_property $inst ref_name]]
    if {[get_lib_cells -quiet */$target] ne ""} {
      utl::info FLOW 64 "hold: $name [get_property $inst ref_name] to $target"
      replace_cell $inst [lindex [get_lib_cells */$target] 0]
      incr swapped
    }
  }
  utl::info FLOW 63 "hold round $round: $swapped cells one flavour slower"
  if {$swapped == 0} {
    break
  }
}


report_worst_slack -max
report_worst_slack -min
report_path_slacks
write_db $::env(STAGE_OUTPUT)
