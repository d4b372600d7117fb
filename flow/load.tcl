# Session setup shared by the OpenROAD stages
read_db $::env(STAGE_INPUT)

# Corners and parasitics
# Placement times the slow corner alone. From the clock tree on, the fast
# corner is loaded too, so that hold is repaired where it is tightest. The
# memories have one typical view, which serves every corner.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Constraints of the main mode
read_sdc $::env(FUNC_SDC)

# Shift paths in the functional session
# From the clock tree on, scan_en is released from its case analysis, so that
# the scan inputs of every flop and the test enables of the clock gates are
# timed and repaired for hold here too. Sign-off times the shift mode on its own.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  unset_case_analysis [get_ports scan_en]
}

# Fanout limit of the flow
# Two nets of 73 and 90 loads met the slew limit with estimated parasitics and
# missed it at FF once extracted, over 1.6 kohm of M2 and M3 wire. The flow
# splits every net above this fanout. The limit is the flow's, not the SDC's.
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Constraints again once parasitics exist
# The port budgets count from the mean clock arrival, which the SDC takes when
# it is read. Read before any parasitics, it sits several ps off sign-off's.
proc reread_constraints {} {
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Supplies
# Every cell, new buffers too, must have both supply pins on their nets. Cells
# touch the rails only once they are legal, so before that only the grid's own
# shapes are checked.
proc check_supplies {{legal 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLOW 1 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLOW 2 "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}
