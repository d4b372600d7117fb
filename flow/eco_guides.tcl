# First scratch session of the ECO's route: global route of the listed nets
# over the held wiring as special wires. Its guides mark where the held
# wiring becomes obstructions for the detailed route (flow/eco_route.py).
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(GUIDE_DEF)
source $::env(FLOW_DIR)/eco_global_route.tcl
write_guides $::env(GUIDE_OUT)
