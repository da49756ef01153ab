# Timing-driven repair at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_scan_stitch

# Put a buffer between every switching port and the logic, so that the
# port budgets see one known driver or load.
buffer_ports -inputs -outputs

# Electrical limits, then setup. The timer gives a net that case analysis
# holds constant no slew from its driver, while sign-off judges the slew of
# every net. So the test and scan enables' constants are lifted for the
# electrical repair (337 against 44 ps on one enable net of the base).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup

report_worst_slack -max
report_tns
save_stage 3_3_repair
