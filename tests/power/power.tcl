# Standard-cell power of one activity run, with OpenSTA at the typical corner
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $platform/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $platform/fakeram7_256x256.lib
read_liberty $platform/fakeram_256x128.lib

# Netlist and parasitics
read_verilog $::env(POWER_NETLIST)
link_design shiprock_are
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set ::clock_tree_built 1
} else {
  set ::clock_tree_built 0
}

# Functional constraints
read_sdc $::env(POWER_SDC)

# Activity and power
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "ANNOTATION"
report_activity_annotation
puts "POWER"
report_power -digits 6
