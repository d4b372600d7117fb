# Routing of the ECO's nets with every other wire held
# A detailed_route on the routed block itself also moves the neighbours of
# the changed nets. The other nets therefore go to a scratch block as fixed
# metal, and only the listed nets' new wiring is copied back.
set work [file rootname $::env(STAGE_OUTPUT)]_route
file mkdir $work
set python [list openroad -python -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/eco_route.py]

# Held nets
# A first session routes the listed nets globally over the held wiring as
# special wires. Within a margin of those guides the held wiring then becomes
# obstructions, against which the router checks every rule (see
# flow/eco_route.py), and stays special wiring elsewhere.
exec {*}$python hold $::env(STAGE_INPUT) $::env(ECO_NETS) - $work/held_special.def >@ stdout 2>@ stderr
exec env GUIDE_DEF=$work/held_special.def GUIDE_OUT=$work/guides.txt \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/eco_guides.tcl >@ stdout 2>@ stderr
exec {*}$python hold $::env(STAGE_INPUT) $::env(ECO_NETS) $work/guides.txt $work/held.def >@ stdout 2>@ stderr

# Scratch block
# It is read from the DEF, since this method has crashed on a scratch block
# made from the database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $work/held.def

# Global route
# It sets up the grid, and the first session's guides then replace its own,
# so that the detailed route keeps to the region that the obstructions cover.
# The guides of run eco1-trial-4's second session took one long net 19 um
# away from the first's, into special wiring (two corner-spacing markers).
set ::env(GUIDE_OUT) $work/guides_second.txt
source $::env(FLOW_DIR)/eco_global_route.tcl
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
read_guides $work/guides.txt

# Detailed route
# Its first two passes visit the whole block however few nets are listed, and
# every thread holds a worker's full memory, so THREADS sets the peak.
set_thread_count $::env(THREADS)
detailed_route -droute_end_iter $::env(DRT_END_ITER) -or_seed 7 -verbose 1 \
  -output_drc $work/drc.rpt

# Router's markers and antennas
# Only the listed nets are routed here, so both counts are theirs. The kit's
# LEFs state no antenna rules, so check_antennas has nothing to find yet.
set markers [[ord::get_db_block] findMarkerCategory DRC]
if {$markers eq "NULL"} {
  utl::error FLOW 80 "the router left no DRC marker category"
}
if {[$markers getMarkerCount] > 0} {
  utl::error FLOW 81 "[$markers getMarkerCount] DRC violations on the routed nets, see $work/drc.rpt"
}
set antennas [check_antennas -verbose]
if {$antennas > 0} {
  utl::error FLOW 82 "$antennas nets with antenna violations"
}
write_db $work/routed.odb
# The splice into the patched database and the check of the spliced database
# follow in sessions of their own (flow/eco.mk), since this one still holds
# the router's memory (run eco1-trial-4: killed at 42 GB during the check).
