# Placed timing at SS in the functional mode
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format summary > $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 >> $::env(REPORT)
report_design_area

# Threshold mix
# SLVT may be at most a fixed share of the standard cells, taps and fill aside.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
puts [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100 * $share}]]
if {$share > $::env(SLVT_MAX_SHARE)} {
  utl::error FLOW 30 "SLVT share above [expr {100 * $::env(SLVT_MAX_SHARE)}]%"
}
