# Session setup shared by the OpenROAD stages
read_db $::env(STAGE_INPUT)

# Slow corner and parasitics
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Constraints of the main mode
read_sdc $::env(FUNC_SDC)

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
