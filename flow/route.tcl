# Global and detailed routing

source [file join [file dirname [info script]] corners.tcl]
load_stage 4_cts 1
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Return the overflow of a global route, from its congestion table.
proc route_globally {args} {
    with_output_to_variable text {global_route -verbose {*}$args}
    puts -nonewline $text
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
        error "route: the global route printed no congestion table"
    }
    return $overflow
}

# Take more capacity off M2 and M3 than off the layers above. They carry
# the pin access over the logic and are the fullest layers on the
# congestion map, while M5 and M7 stay under a sixth full, so their global
# routes are held further below what the detailed router can fill. M4
# carries the horizontal wiring of the pin band, where the port buffers
# stand. Any capacity kept back there left single edges beside the north
# pins a track over after repair, with physical tracks still free, so M4
# keeps none.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5-M7 0.10

# Stop on any overflow, which the global router itself lets pass.
set overflow [route_globally -congestion_report_file $reports/5_1_congestion.rpt]
puts "route: global route overflow $overflow"
if {$overflow > 0} {
    error "route: $overflow tracks of overflow on the global routes"
}
estimate_parasitics -global_routing
report_corners 5_1_global_route

# Repair on the global routes, rerouting only what changed. The slew
# repair comes first, because the scan enable's trunk to the 16 chain
# buffers spans the die and its slew was last repaired on placement
# estimates. The enables' constants are lifted for it, as at placement.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route globally once more from scratch for the detailed router's guides,
# and stop on overflow again.
set overflow [route_globally -congestion_report_file $reports/5_1_congestion_repaired.rpt]
puts "route: global route overflow $overflow after repair"
if {$overflow > 0} {
    error "route: $overflow tracks of overflow on the global routes after repair"
}
estimate_parasitics -global_routing
report_corners 5_1_repaired

# Route in detail only close to timing. A setup miss of over 2% of the
# period, or any hold miss over 5 ps, goes back to the earlier stages.
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    if {$setup < -20 || $hold < -5} {
        error "route: $corner corner at setup $setup ps, hold $hold ps on global routes, too far to route"
    }
}

# Keep vias off the SRAM pin columns while routing in detail. The pins
# stand 0.144 um apart under one M5 track, so vias dropped onto them from
# M5 collide, and their M4 landings reach the supply pins beside them. Each
# pin is then entered on M4 from the side. The blockages go once routing
# is done.
set units [$block getDbUnitsPerMicron]
set outside [expr {round(0.024 * $units)}]
set inside [expr {round(0.1 * $units)}]
set pin_blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        lappend xs [$pin xMin] [$pin xMax]
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low - [$box xMin] < [$box xMax] - $high} {
        set strip [list [expr {$low - $outside}] [expr {[$box xMin] + $inside}]]
    } else {
        set strip [list [expr {[$box xMax] - $inside}] [expr {$high + $outside}]]
    }
    foreach layer {V4 M5} {
        lappend pin_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]]
    }
}
puts "route: [llength $pin_blockages] blockages over the SRAM pin columns"

# detailed routing, no wire above M7
set drc_report $reports/5_2_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
    error "route: the router wrote no violation report"
}
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "route: $violations violations after detailed routing"
foreach blockage $pin_blockages {
    odb::dbObstruction_destroy $blockage
}

# The kit's technology LEF gives no antenna rules, so the check finds
# nothing on it. The count of layers with rules is printed beside the
# result to show that.
set rules 0
foreach layer [$tech getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr rules
    }
}
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "route: $antennas antenna violations, $rules layers with antenna rules"
if {$antennas > 0} {
    error "route: $antennas antenna violations, and the library has no diode cell to repair them"
}
if {$violations > 0} {
    write_db $build/5_route_failed.odb
    error "route: $violations routing violations left, see $reports/5_2_route_drc.rpt"
}

save_stage 5_route

# Time the extracted wires. The database was written first, because
# extraction drops the router's patches.
source [file join [file dirname [info script]] extraction.tcl]
set_via_resistance $platform
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_corners 5_route
report_clock_skew -setup
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/5_route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/5_route_hold_paths.txt
