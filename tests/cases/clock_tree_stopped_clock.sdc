# Bad input for flow/report_clock_tree.tcl: the functional constraints with one register clock pin held constant
source $::env(ROOT)/constraints/func.sdc
set_case_analysis 0 [get_pins u_rst_cfg.stage1*/CLK]
