# Yosys synthesis of shiprock_are at the SS corner
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)

# Cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang --top $top --ignore-assertions {*}$::env(RTL_INCLUDES) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis
# The kit's adder map (FAx1, HAxp5) leaves the multipliers slow at SS, so
# adders stay generic and ABC maps them for delay with the rest of the logic.
synth -top $top -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Flops
splitnets
yosys rename -wire t:*DFF*
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# Logic mapping for delay
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
set libs {}
foreach lib $::env(SLOW_LIBS) {
  lappend libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$libs {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$libs -liberty [lindex $::env(MACRO_LIBS) 0] -liberty [lindex $::env(MACRO_LIBS) 1]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
