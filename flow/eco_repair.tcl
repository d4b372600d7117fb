# Logic ECO: repair of the new logic before routing
# Unchanged nets keep the start's extracted parasitics, and the changed and new
# nets get placement estimates. Every cell and net of the start that the patch
# left alone is dont_touch, so repair can only size the new cells and buffer the
# changed and new nets. The new cells are made legal afterwards, outside this
# session.
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $file
  return $names
}

set new_cells [read_names $::env(ECO_CELLS)]
set changed_nets [read_names $::env(ECO_NETS)]

# Parasitics
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_KEPT_SPEF)
}
reread_constraints

# Start cells and unchanged nets stay as they are
# Cells with a pin on a changed net stay open, because the resizer cannot buffer
# a net in front of a dont_touch pin. Any of them that repair gives another
# footprint gets its start master back below, and threshold swaps stay.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set open_cells {}
dict for {name _} $changed_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set open_cells [[$iterm getInst] getName] 1
  }
}
set kept 0
set start_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name]} {
    continue
  }
  dict set start_masters $name [[$inst getMaster] getName]
  if {![dict exists $open_cells $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLOW 80 "$kept cells dont_touch, [dict size $open_cells] on changed nets, [dict size $new_cells] new, [dict size $changed_nets] nets to route"

proc report_new {stage} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      utl::info FLOW 81 [format "%s %s %s: worst %.1f ps at %s" $stage $corner $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_new before

# Repair
# Flops and clock gates keep their masters: SDF* and ICG* are dont_use.
repair_design -slew_margin $::env(PATCH_SLEW_MARGIN) -cap_margin $::env(PATCH_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $::env(PATCH_HOLD_MARGIN) -skip_buffer_removal
report_new after

# Start cells keep their footprint
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set swapped 0
set restored 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setDoNotTouch 0
  if {![dict exists $start_masters $name]} {
    lappend added $name
    continue
  }
  set start [dict get $start_masters $name]
  set master [[$inst getMaster] getName]
  if {$master eq $start} {
    continue
  }
  if {[footprint $master] eq [footprint $start]} {
    incr swapped
  } else {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$start] 0]
    incr restored
  }
}
utl::info FLOW 83 "start cells: $swapped threshold swaps kept, $restored resized and restored"
report_new restored
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  } elseif {![$net isSpecial]} {
    dict set changed_nets [$net getName] 1
  }
}
set file [open $::env(ECO_CELLS_OUT) w]
puts $file [join $added "\n"]
close $file
set file [open $::env(ECO_NETS_OUT) w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file
utl::info FLOW 82 "[llength $added] new cells, [dict size $changed_nets] nets to route"
write_db $::env(STAGE_OUTPUT)
