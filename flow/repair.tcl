# Timing-driven repair at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_scan_stitch

# Put a buffer between every switching port and the logic, so that the
# port budgets see one known driver or load.
buffer_ports -inputs -outputs

# Electrical limits, then setup. The timer here takes a wire's far-end
# slew from Elmore delays, which on a long resistive wire gives about a
# third of sign-off's figure (113 against 334 ps on a 149 um net of 24 clock
# gate enables), so wires longer than 100 um are buffered.
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup

report_worst_slack -max
report_tns
save_stage 3_3_repair
