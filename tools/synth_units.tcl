# rtp_top synthesis by unit
# Same settings as synth.tcl, with the hierarchy kept at the units, for the
# cell count of each unit. The flat netlist of synth.tcl stays the one built.

set top $::env(TOP)
set out $::env(SYNTH_UNITS_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

read_liberty {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE_CELLS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# keep the units
set_keep_hierarchy rtp_defer rtp_admit rtp_bucket rtp_tag_alloc rtp_cpl rtp_tag_ctx \
    rtp_ingress rtp_arbiter rtp_cfg rtp_timebase

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
report_results
report_cell_usage > $out/units_cells.txt
