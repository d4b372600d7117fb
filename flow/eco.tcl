# Threshold swap ECO on the routed database with extracted parasitics
# The LVT, RVT and SLVT version of a cell share its outline and pins, so a swap
# needs no new routing. Setup and slew misses move their cells one flavour
# faster, and the last hold misses one cell one flavour slower, round by round.
# Then clock cells move the same way: the registers' spread is trimmed toward
# ECO_SKEW_TARGET, and the misses that remain move their launch or capture clock.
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

proc swap_driver {pin} {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[string match SDF* $master] || [string match ICG* $master] || [string match fakeram* $master]} {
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
      if {[string match ICG* $master] || [string match fakeram* $master] || [slower $master] eq ""} {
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

# Clock swaps
# A miss that the data cells cannot close, often because every driver on the
# path is SLVT already, gets its launch or capture clock moved instead: a clock
# cell above the launching or the capturing register one flavour faster or
# slower, up to the leaf buffer. Every register below the cell moves with it, so
# a swap stays only if the endpoint gains, neither worst slack of the block
# falls below its margin or, if it is below already, any further, and the
# register skew stays within the bound that the trim below sets. The launch side
# starts from the launching register's clock pin.
proc clock_cells_above {pin} {
  set cells {}
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]} {
      break
    }
    if {[string match ICG* $master]} {
      set pin [get_pins $name/CLK]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    } else {
      break
    }
    lappend cells $cell
    if {[string match clkbuf_leaf_* $name]} {
      break
    }
  }
  return $cells
}

proc clock_pin {pin} {
  if {[catch {get_cells -of_objects $pin} cells] || $cells eq ""} {
    return ""
  }
  set cell [get_full_name $cells]
  foreach name {CLK clk} {
    set clock [get_pins -quiet $cell/$name]
    if {$clock ne ""} {
      return $clock
    }
  }
  return ""
}

proc try_clock_swap {cell direction endpoint slack_property} {
  set master [get_property $cell ref_name]
  set target [$direction $master]
  if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} {
    return 0
  }
  set setup [expr {min([worst_slack -max], $::env(ECO_SWAP_MARGIN))}]
  set hold [expr {min([worst_slack -min], $::env(ECO_HOLD_SWAP_MARGIN))}]
  set before [get_property $endpoint $slack_property]
  replace_cell $cell [lindex [get_lib_cells */$target] 0]
  set after [get_property $endpoint $slack_property]
  if {$after > $before + 0.1 && [worst_slack -max] >= $setup && [worst_slack -min] >= $hold && [register_skew] <= $::skew_bound} {
    utl::info FLOW 65 [format "clock: %s %s to %s, %s %.2f to %.2f ps" \
      [get_full_name $cell] $master $target [get_full_name $endpoint] $before $after]
    return 1
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return 0
}

# Register skew
# The tree leaves the registers of clk about 81 ps apart at SS with extracted
# parasitics (run closure-6), at the plan's budget of 80 ps, so that any clock
# swap for timing broke the budget. The skew counts registers only, at the late
# rising arrival, as the clock report does. Before the clock swaps, the registers
# outside a window of ECO_SKEW_TARGET ps around the middle of the spread at entry
# move in: the clock cells above the one furthest out, nearest the register
# first, one flavour faster if it is late and slower if it is early. A swap stays
# only if the registers' total distance outside the window falls, the skew does
# not grow, and neither worst slack falls below its margin or, if it is below
# already, any further. A register whose cells all fail is passed over. The clock
# swaps for timing then keep the skew within the larger of the target and the
# skew that the trim leaves.
set skew_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(MACRO_MASTERS)} {
    lappend skew_pins $pin
  }
}
proc register_arrivals {} {
  return [lmap pin $::skew_pins {get_property $pin arrival_max_rise}]
}
proc register_skew {} {
  set arrivals [lsort -real [register_arrivals]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}
proc outside {low high} {
  set total 0.0
  foreach arrival [register_arrivals] {
    if {$arrival > $high} {
      set total [expr {$total + $arrival - $high}]
    } elseif {$arrival < $low} {
      set total [expr {$total + $low - $arrival}]
    }
  }
  return $total
}
proc try_skew_swap {cell direction low high} {
  set master [get_property $cell ref_name]
  set target [$direction $master]
  if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} {
    return 0
  }
  set setup [expr {min([worst_slack -max], $::env(ECO_SWAP_MARGIN))}]
  set hold [expr {min([worst_slack -min], $::env(ECO_HOLD_SWAP_MARGIN))}]
  set before [outside $low $high]
  set skew [register_skew]
  replace_cell $cell [lindex [get_lib_cells */$target] 0]
  set after [outside $low $high]
  if {$after < $before - 0.1 && [register_skew] <= $skew + 0.01 && [worst_slack -max] >= $setup && [worst_slack -min] >= $hold} {
    utl::info FLOW 68 [format "skew: %s %s to %s, outside the window %.1f to %.1f ps, skew %.2f to %.2f ps" \
      [get_full_name $cell] $master $target $before $after $skew [register_skew]]
    return 1
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return 0
}
set arrivals [lsort -real [register_arrivals]]
set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
set low [expr {$middle - $::env(ECO_SKEW_TARGET) / 2.0}]
set high [expr {$middle + $::env(ECO_SKEW_TARGET) / 2.0}]
utl::info FLOW 67 [format "register skew at entry %.2f ps, window %.1f to %.1f ps" [register_skew] $low $high]
proc clock_group {pin} {
  return [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
}
proc trim_skew {low high} {
  set passed {}
  set swapped 0
  for {set try 0} {$try < $::env(ECO_SKEW_TRIES) && [register_skew] > $::env(ECO_SKEW_TARGET)} {incr try} {
    set worst ""
    set worst_distance 0.0
    foreach pin $::skew_pins {
      set arrival [get_property $pin arrival_max_rise]
      set distance [expr {max($arrival - $high, $low - $arrival)}]
      if {$distance > $worst_distance && [clock_group $pin] ni $passed} {
        set worst $pin
        set worst_distance $distance
        set direction [expr {$arrival > $high ? "faster" : "slower"}]
      }
    }
    if {$worst eq ""} {
      break
    }
    set moved 0
    foreach cell [clock_cells_above $worst] {
      if {[try_skew_swap $cell $direction $low $high]} {
        set moved 1
        incr swapped
        break
      }
    }
    if {!$moved} {
      lappend passed [clock_group $worst]
    }
  }
  utl::info FLOW 67 [format "register skew after %d clock cells swapped: %.2f ps, %d register groups passed over" \
    $swapped [register_skew] [llength $passed]]
}
trim_skew $low $high
set skew_bound [expr {max([register_skew], $::env(ECO_SKEW_TARGET))}]
utl::info FLOW 67 [format "bound for the clock swaps %.2f ps" $skew_bound]

# Hold, then setup, then hold again, each launch side first. Hold goes first,
# so that the setup swaps keep the hold margin.
set hold_pass [list min $::env(ECO_HOLD_SWAP_MARGIN) slower faster slack_min]
set setup_pass [list max $::env(ECO_SWAP_MARGIN) faster slower slack_max]
foreach {kind margin launch_move capture_move property} [concat $hold_pass $setup_pass $hold_pass] {
  for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
      lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
    }
    set swapped 0
    foreach pair $ends {
      lassign $pair start end
      if {[get_property $end $property] >= $margin} {
        continue
      }
      set moves {}
      set launch [clock_pin $start]
      if {$launch ne ""} {
        foreach cell [clock_cells_above $launch] {
          lappend moves [list $cell $launch_move]
        }
      }
      set capture [clock_pin $end]
      if {$capture ne ""} {
        foreach cell [clock_cells_above $capture] {
          lappend moves [list $cell $capture_move]
        }
      }
      foreach move $moves {
        if {[try_clock_swap {*}$move $end $property]} {
          incr swapped
          break
        }
      }
    }
    utl::info FLOW 66 "clock $kind round $round: $swapped clock cells swapped"
    if {$swapped == 0} {
      break
    }
  }
}

# Slew
# The drivers of the nets that report_check_types lists move one flavour faster.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set swapped 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> name slack]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr swapped [swap_driver $driver]
  }
}
utl::info FLOW 62 "$swapped slow drivers one flavour faster"

utl::info FLOW 67 [format "register skew at exit %.2f ps" [register_skew]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
write_db $::env(STAGE_OUTPUT)
