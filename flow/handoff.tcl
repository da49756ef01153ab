# Hand-off views of the routed block

set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set corner $::env(HANDOFF_CORNER)
set out $build/handoff
file mkdir $out
set_thread_count $::env(THREADS)

# Read one corner only. With several corners in one session the fast view
# takes the slow clock-to-output delays, which would hide hold misses at
# the top. The SRAM has a typical view only and serves every corner.
foreach lib $::env(SLOW_LIBS) {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $build/6_final.odb

# Read the functional constraints without the outside driving cell, which
# would otherwise be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $out/views.sdc

# Extract in each corner's session. The kit has one set of RC rules, so the
# three files hold the same values under each corner's name.
source [file join [file dirname [info script]] extraction.tcl]
set_via_resistance $platform
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# timing model of this corner
write_timing_model -cell_name $top -library_name ${top}_$corner $out/${top}_$corner.lib
puts "handoff: wrote ${top}_$corner.lib and ${top}_$corner.spef"

# Write the corner-free views once, with the slow corner.
if {$corner ne "SS"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $out/$top.lef
write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v
puts "handoff: wrote $top.lef, $top.v and $top.pg.v"
