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
# Only the nets at the clock ports get a tree. The gated nets below the
# cloned gates are single leaves and stay as they are, and the gates, the
# ungated flops and the memories are the sinks of one register tree.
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

# Ungated flops one gate delay later
# Gated flops hang one clock gate below the leaves, so the ungated flops of
# each leaf get a buffer of matching delay. The memories stay at the level of
# the gates, which gives their read paths the gate's delay.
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

# Leaf latencies
# The tree's leaves reach their registers up to 75 ps apart. Each leaf that is
# early by more than the tolerance gets a delay buffer at its input, round by
# round, until the leaves of each clock lie within the tolerance.
proc sink_latency {leaf} {
  set latest 0.0
  set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==output"]]
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match clkmatch_* [get_full_name $cell]]} {
      set below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      set loads [get_pins -of_objects $below -filter "direction==input"]
    } else {
      set loads [list $load]
    }
    foreach pin $loads {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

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
      if {$latency < $target - $::env(CTS_BALANCE_TOLERANCE)} {
        set input [get_pins -of_objects $leaf -filter "direction==input"]
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets -of_objects $input] -load_pins $input \
          -buffer_name clkdelay_$delays -net_name clkdelay_net_$delays
        incr delays
      }
    }
  }
}
utl::info FLOW 45 "$delays delay buffers ahead of early leaves"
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
optimize_mirroring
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
