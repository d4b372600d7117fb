# Buffer ECO on the routed database: hold, slew and the last setup misses
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# Extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Timing by corner
# Worst slack and failing endpoints of each check, then the slew and
# capacitance violators. Nets that the ECO adds or changes are estimated, the
# rest keep their extracted parasitics.
proc report_corners {stage} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        incr failing
      }
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      utl::info FLOW 70 [format "%s %s %s: worst %.1f ps, %d endpoints failing" $stage $corner $check $worst $failing]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -scenes $corner -violators
    set report [sta::redirect_string_end]
    set violators [regexp -all {\(VIOLATED\)} $report]
    utl::info FLOW 71 "$stage $corner: $violators slew and capacitance violations"
    puts $report
  }
}

report_corners before

# Placement and pins before the edits
# VT flavours of a cell share outline and pins, so a net counts as changed only
# when one of its pins moves or changes cell footprint.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                       [$inst getOrient] [footprint [[$inst getMaster] getName]]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Flops, clock gates and memories keep their masters: SDF* and ICG* are in
# DONT_USE_CELLS and the memories have no alternative, so the resizer has no
# cell to put in their place.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal

# Legalize new and resized cells only
# Every other cell is locked while the placer runs, so that the wires around it
# stay valid, and released afterwards.
set added 0
set resized 0
set swapped 0
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    incr added
    lappend placed $inst
    continue
  }
  set old [dict get $masters_before $name]
  if {[footprint $old] ne [footprint $master]} {
    incr resized
    lappend placed $inst
    continue
  }
  if {$old ne $master} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLOW 72 "$added cells added, $resized resized, $swapped moved to another threshold flavour"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
set pins_after [net_pins $block]
set destroyed 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLOW 73 "wires of $destroyed changed nets removed"

# Wires over the new and resized cells
# The router keeps every net that still has a wire in its first three passes,
# so an M2 wire or V2 via left over a new cell can block that cell's pins until
# then. Such nets are routed again as well.
proc nets_over {block cells} {
  set grid 2000
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $rect x0 y0 x1 y1
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        dict lappend boxes $gx,$gy $rect
      }
    }
  }

  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set over 0
    while {!$over && [$walker getNextPath $path]} {
      while {!$over && [$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getType] == $odb::dbShape_TECH_VIA ? [$shape getTechVia] : [$shape getVia]}]
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getName] ne "M2"} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
          for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
            if {![dict exists $boxes $gx,$gy]} {
              continue
            }
            foreach rect [dict get $boxes $gx,$gy] {
              lassign $rect a0 b0 a1 b1
              if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                set over 1
              }
            }
          }
        }
      }
    }
    if {$over} {
      lappend found $net
    }
  }
  return $found
}

set cleared 0
foreach net [nets_over $block $placed] {
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
utl::info FLOW 76 "wires of $cleared nets over new or resized cells removed"
global_route -end_incremental

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
utl::info FLOW 74 "$unrouted nets to route"

# Detailed route of the unrouted nets
# Nets that still have wires are kept as they are in the router's first
# passes. A new cell can take the only access point of an untouched pin,
# which stops the router with DRT-1231; that pin's net then loses its wire too
# and the route starts again.
set_thread_count $::env(THREADS)
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  set route [list detailed_route -droute_end_iter $::env(DRT_END_ITER) -or_seed 7 -verbose 1 \
               -output_drc $::env(BUILD_DIR)/reports/16_eco_buffer_drc.rpt -drc_report_iter_step 1]
  set failed [catch {tee -variable route_log $route} message]
  if {!$failed} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$blocked eq "" || $attempt == $::env(ECO_ROUTE_ATTEMPTS)} {
    error $message
  }
  foreach {line pin} $blocked {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLOW 75 "[$net getName] routed again for pin $pin"
  }
}

check_supplies
report_corners after
write_db $::env(STAGE_OUTPUT)
