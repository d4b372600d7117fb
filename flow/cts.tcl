# Clock tree, setup repair with propagated clocks and legal placement
source $::env(FLOW_DIR)/load.tcl

# Clock wire model
# Clock nets route on M4 and above, so the tree is sized for M5 instead of the
# platform's averaged clock wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Clock gate clones are legalized where they were put, beside their flops
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)

# Tree
# Only the nets at the clock ports get a tree. The nets below the parent gates
# and the cloned gates are single leaves and stay as they are, and the parents,
# the gates without clones, the ungated flops and the memories are the sinks of
# one register tree.
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [get_full_name [get_nets [get_full_name $source]]]
  }
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -clk_nets $root_nets \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_FLAGS) -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated flops behind a buffer
# Gated flops hang one or two clock gates below the leaves, so the ungated
# flops of each leaf get a buffer, which the depth balancing below delays
# further where it must.
set macro_masters $::env(MACRO_MASTERS)
set ungated [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  dict lappend ungated [get_full_name $net] $pin
}
set index 0
dict for {net pins} $ungated {
  insert_buffer -buffer_cell $::env(CTS_MATCH_BUFFER) -net [get_nets $net] -load_pins $pins \
    -buffer_name clkmatch_$index -net_name clkmatch_net_$index
  incr index
}
utl::info FLOW 44 "$index buffers ahead of ungated flops"

# Buffers and delay cells
proc is_buffer {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Whether a clock pin leads, through buffers only, to a memory
proc ends_on_macro {pin} {
  global macro_masters
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $macro_masters} {
    return 1
  }
  if {![is_buffer $master]} {
    return 0
  }
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
  return [expr {[llength $loads] == 1 && [ends_on_macro [lindex $loads 0]]}]
}

# Latest clock arrival at the registers below a clock pin, through gates and
# buffers
proc latest_below {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match ICG* $master] && ![is_buffer $master]} {
    return [get_property $pin arrival_max_rise]
  }
  set latest 0.0
  set output [get_pins -of_objects $cell -filter "direction==output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set arrival [latest_below $load]
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# A memory counts as CTS_MEMORY_LEAD ps later than it is, so that leaf
# balancing keeps its lead
proc sink_latency {leaf} {
  set latest 0.0
  set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==output"]]
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set arrival [latest_below $load]
    if {[ends_on_macro $load]} {
      set arrival [expr {$arrival + $::env(CTS_MEMORY_LEAD)}]
    }
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc clock_loads {cell} {
  set output [get_pins -of_objects $cell -filter "direction==output"]
  return [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
}

# A delay buffer that takes over the given clock pins from their net
proc pad {cell pins} {
  global pads
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -buffer_name clkpad_$pads -net_name clkpad_net_$pads
  incr pads
}
set pads 0

# Delay cells
# A pad that drives one clock input takes the longest delay cell that fits the
# gap, since a delay cell gives two to three times a buffer's delay for a third
# of its internal energy. The first pad below a sink, which drives its loads,
# and the first at a memory stay buffers.
# The platform bars the delay cells from synthesis and repair, so they are
# freed here and barred again once the pads are in.
set delay_cells [dict create {*}$::env(CTS_DELAY_CELLS)]
unset_dont_use [get_lib_cells [dict keys $delay_cells]]
proc delay_cell {gap} {
  global delay_cells
  dict for {cell delay} $delay_cells {
    if {$delay <= $gap} {
      return $cell
    }
  }
  return $::env(CTS_DELAY_BUFFER)
}

# The input at the top of the chain of pads above a clock pin
proc chain_top {pin} {
  while {1} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    if {![string match clkpad_* [get_full_name $driver]] || [llength [clock_loads $driver]] != 1} {
      return $pin
    }
    set pin [get_pins -of_objects $driver -filter "direction==input"]
  }
}

# Clones below each parent
# A parent's clones reach their flops at different times, by their loads. Each
# clone that is early, by more than CTS_CLONE_TOLERANCE, against the latest
# clone of its parent as first measured gets a delay buffer at its clock pin,
# round by round. These buffers sit below the parent, so they switch only while
# its unit runs.
set parents {}
foreach cell [get_cells -filter "ref_name=~ICG*"] {
  set first [lindex [clock_loads $cell] 0]
  if {[string match ICG* [get_property [get_cells -of_objects $first] ref_name]]} {
    lappend parents $cell
  }
}
estimate_parasitics -placement
set clone_targets [dict create]
foreach parent $parents {
  set latest 0.0
  foreach load [clock_loads $parent] {
    set arrival [latest_below $load]
    if {$arrival > $latest} {
      set latest $arrival
    }
  }
  dict set clone_targets [get_full_name $parent] $latest
}
for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  foreach parent $parents {
    set target [dict get $clone_targets [get_full_name $parent]]
    foreach load [clock_loads $parent] {
      set gap [expr {$target - [latest_below $load]}]
      if {$gap > $::env(CTS_CLONE_TOLERANCE)} {
        pad [delay_cell $gap] [list $load]
      }
    }
  }
}
utl::info FLOW 46 "$pads delay buffers ahead of early clones"

# Depth below the register tree
# The tree balances the pins of its sinks. Below them, a parent with its clones
# takes longer than a gate without clones or a match buffer. The depth target is
# taken once, at the CTS_PAD_PERCENTILE-th percentile of the sinks' depths, and
# each sink whose registers lie nearer than the target, by more than the
# tolerance, gets a delay buffer below it that drives all its loads, round by
# round. Below a gate, that buffer switches only while the unit runs, but
# clocks the gate itself earlier than its flops. The gates in DIRECT_GATES,
# whose enables cannot afford that, take the delay at their clock pin. The
# target stays fixed, so a buffer that overshoots does not raise it. The
# memories get delay buffers at their clock pins up to CTS_MEMORY_LEAD ps ahead
# of the target, which their read paths gain.
proc sink_depths {clock} {
  set depths {}
  foreach leaf [get_cells -quiet clkbuf_leaf_*_[get_property $clock name]] {
    foreach load [clock_loads $leaf] {
      lappend depths [list $load [expr {[latest_below $load] - [get_property $load arrival_max_rise]}]]
    }
  }
  return [lsort -real -index 1 $depths]
}
proc is_macro {pin} {
  global macro_masters
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters}]
}
set before $pads
estimate_parasitics -placement
set targets [dict create]
foreach clock [all_clocks] {
  set depths {}
  foreach entry [sink_depths $clock] {
    if {![is_macro [lindex $entry 0]]} {
      lappend depths $entry
    }
  }
  if {[llength $depths]} {
    set index [expr {int(floor(($::env(CTS_PAD_PERCENTILE) / 100.0) * ([llength $depths] - 1)))}]
    dict set targets [get_property $clock name] [lindex $depths $index 1]
    utl::info FLOW 48 [format "depth below the tree of %s: %.1f to %.1f ps, target %.1f ps" \
      [get_property $clock name] [lindex $depths 0 1] [lindex $depths end 1] [lindex $depths $index 1]]
  }
}
for {set round 0} {$round < $::env(CTS_PAD_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    if {![dict exists $targets $name]} {
      continue
    }
    foreach entry [sink_depths $clock] {
      lassign $entry pin depth
      set gap [expr {[dict get $targets $name] - $depth}]
      if {[is_macro $pin]} {
        # A memory takes the delay at its clock pin, and stays the lead ahead
        set gap [expr {$gap - $::env(CTS_MEMORY_LEAD)}]
        if {$gap > $::env(CTS_PAD_TOLERANCE)} {
          set top [chain_top $pin]
          pad [expr {$top eq $pin ? $::env(CTS_PAD_BUFFER) : [delay_cell $gap]}] [list $top]
        }
      } elseif {$gap > $::env(CTS_PAD_TOLERANCE)} {
        set cell [get_cells -of_objects $pin]
        set loads [clock_loads $cell]
        if {[regsub {_[0-9]+$} [get_full_name $cell] {}] in $::env(DIRECT_GATES) || [get_full_name $cell] in $::env(DIRECT_GATES)} {
          # A gate whose enable needs its late clock takes the delay at its clock pin
          pad [delay_cell $gap] [list $pin]
        } elseif {[llength $loads] == 1 && [string match clkpad_* [get_full_name [get_cells -of_objects $loads]]]} {
          pad [delay_cell $gap] $loads
        } else {
          pad $::env(CTS_PAD_BUFFER) $loads
        }
      }
    }
  }
}
utl::info FLOW 47 "[expr {$pads - $before}] delay buffers below shallow sinks"

# Leaf latencies
# The tree's leaves reach their registers up to 75 ps apart. Each leaf that is
# early by more than the tolerance gets a delay buffer at its input, round by
# round, until the leaves of each clock lie within the tolerance.
set delays 0
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set latencies {}
    foreach leaf [get_cells clkbuf_leaf_*_$name] {
      lappend latencies [list $leaf [sink_latency $leaf]]
    }
    if {![llength $latencies]} {
      continue
    }
    set target [lindex [lsort -real -index 1 $latencies] end 1]
    foreach entry $latencies {
      lassign $entry leaf latency
      set gap [expr {$target - $latency}]
      if {$gap > $::env(CTS_BALANCE_TOLERANCE)} {
        set input [get_pins -of_objects $leaf -filter "direction==input"]
        insert_buffer -buffer_cell [delay_cell $gap] -net [get_nets -of_objects $input] -load_pins $input \
          -buffer_name clkdelay_$delays -net_name clkdelay_net_$delays
        incr delays
      }
    }
  }
}
utl::info FLOW 45 "$delays delay buffers ahead of early leaves"

# Early register groups
# The tolerances above add up, so the registers of a few clones and match
# buffers still arrive up to 75 ps apart, and later stages widen that by a few
# ps. Each group of registers on one driver that arrives more than
# CTS_TRIM_WINDOW before the latest register of its clock gets a delay buffer at
# the driver's clock input. Below a parent gate that buffer switches only while
# its unit runs.
proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[string match */CLK [get_full_name $pin]] || [string match */A [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}
set before $pads
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set groups [dict create]
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[is_macro $pin]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      dict lappend groups [get_full_name $driver] $arrival
      if {$arrival > $latest} {
        set latest $arrival
      }
    }
    dict for {driver arrivals} $groups {
      set cell [get_cells $driver]
      set master [get_property $cell ref_name]
      if {![string match ICG* $master] && ![is_buffer $master]} {
        continue
      }
      if {[lindex [lsort -real $arrivals] 0] < $latest - $::env(CTS_TRIM_WINDOW)} {
        pad $::env(CTS_DELAY_BUFFER) [list [clock_input $cell]]
      }
    }
  }
}
utl::info FLOW 49 "[expr {$pads - $before}] delay buffers ahead of early register groups"
set_dont_use [get_lib_cells [dict keys $delay_cells]]
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)

# Port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

check_supplies
report_design_area
write_db $::env(STAGE_OUTPUT)
