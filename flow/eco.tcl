# Change order on a routed database

source [file join [file dirname [info script]] corners.tcl]
set start_db $::env(ECO_START)
set edit_file $::env(ECO_EDIT)
set out $::env(ECO_OUT)
set name_prefix $::env(ECO_NAME)
file mkdir $out

# Print how long the step before took and name the next one.
set step_times {}
proc step {name} {
    set now [clock milliseconds]
    if {[info exists ::step_name]} {
        set seconds [expr {($now - $::step_began) / 1000.0}]
        puts [format "eco: %s took %.1f s" $::step_name $seconds]
        lappend ::step_times $::step_name $seconds
    }
    set ::step_name $name
    set ::step_began $now
    if {$name ne ""} {
        puts "eco: $name"
    }
}

step "read $start_db"

# Read the start with the constraints and wire values of the routed
# stages. The port budgets count from the built clock tree.
read_db $start_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $flow_dir/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)

# read the edit
source $edit_file

# record every cell but the fill, to report what changed
set before {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
        dict set before [$inst getName] [list $master {*}[$inst getLocation]]
    }
}

# Start an incremental global route, which follows the edits from here
# and routes the nets they touch.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

step "apply [file tail $edit_file]"
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}

set touched {}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: the net $name is in the start database already"
    }
    odb::dbNet_create $block $name
    dict set touched $name 1
}

# create and connect the new cells
set added {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect [find_net $net_name]
        dict set touched $net_name 1
    }
    lappend added $inst
}

# move sinks and loads to their new drivers
foreach entry $eco_reconnect {
    lassign $entry inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
    dict set touched $net_name 1
}

# Remove the cells that drive nothing any more. Their nets are rerouted,
# or destroyed with their wires where nothing is left on them.
foreach name $eco_remove {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr destroyed
    }
}
global_connect
puts "eco: [llength $added] cells added, [llength $eco_remove] removed, [llength $eco_reconnect] pins moved,\
    $destroyed nets destroyed, [dict size $touched] nets touched"

step "place the new cells"
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put each new cell at the centre of the placed pins on its nets. Cells
# that reach only other new cells follow them over a few passes.
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || ([lsearch -exact $added $owner] >= 0 && ![dict exists $placed $owner])} {
                    continue
                }
                lassign [pin_centre $other] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
if {[dict size $placed] != [llength $added]} {
    error "eco: [expr {[llength $added] - [dict size $placed]}] new cells reach no placed pin"
}

# Clear the fill from a window around each cell that is new or changed size,
# and legalize those cells alone with every other cell held in place.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc legalize_alone {insts} {
    set block [ord::get_db_block]
    set margin_x [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set margin_y $::row_height
    set windows {}
    set moving {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
            [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
        dict set moving $inst 1
    }
    set cleared 0
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst]} {
            continue
        }
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set inside 0
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                odb::dbInst_destroy $inst
                incr cleared
                continue
            }
        }
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus FIRM
    }
    puts "eco: $cleared fill cells cleared around [llength $insts] cells"
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}
legalize_alone $added

step "repair the touched paths"

# Time on placement wires. The SDC is read alone, since the loops' reserve
# was kept for these changes.
estimate_parasitics -placement
proc outputs_of {insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# A path's points include its launch clock's buffers, which the repair
# must not touch: the clock tree stays as the start built it.
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match clk* [$inst getName]]
}

proc worst_through {pins kind corner} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -through $pins -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

# Repair setup by sizing and buffering the new cells, the cells that drive
# a touched net and the cells that read a new one. Every other cell, the
# clock tree and the placement stay; cells are not moved.
set new_pins [outputs_of $added]
set added_names [lmap inst $added {$inst getName}]
set setup_margin 5.0
set worst [worst_through $new_pins max slow]
puts "eco: worst setup slack through the new cells $worst ps at the slow corner, [format %.1f [worst_slack -max]] ps in all"
set open_cells {}
foreach inst $added {
    dict set open_cells [$inst getName] 1
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match *clk* [[$iterm getNet] getName]]} {
            continue
        }
        dict set open_cells [$inst getName] 1
    }
}
set touched_nets {}
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        lappend touched_nets $name
    }
}
set worst_touched [worst_through [get_pins -of_objects [get_nets $touched_nets]] max slow]
puts "eco: worst setup slack through the touched nets $worst_touched ps"
set changed {}
set repair_buffers 0
set resized 0
if {$worst_touched ne "" && $worst_touched < $setup_margin} {
    set masters {}
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    set_dont_touch [get_cells *]

    # First size the new cells alone: they are placed already, so a new
    # size moves no cell of the start and adds none.
    unset_dont_touch [get_cells $added_names]
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_gate_cloning -skip_remap -skip_pin_swap -skip_buffer_removal
    set added [lmap name $added_names {$block findInst $name}]
    set worst_touched [worst_through [get_pins -of_objects [get_nets $touched_nets]] max slow]
    puts "eco: worst setup slack through the touched nets $worst_touched ps after sizing the new cells"
    unset_dont_touch [get_cells [dict keys $open_cells]]
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_gate_cloning \
        -skip_remap -skip_pin_swap -skip_buffer_removal

    # Open the base's logic cells on the paths through the new cells that
    # still miss, and repair once more. A path can leave the new cells with
    # little logic of their own to size, and its slack fell about 10 ps more
    # from placement wires to the routed ones.
    set late_paths [find_timing_paths -path_delay max -corner slow -through [outputs_of $added] \
        -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
    set late_cells {}
    foreach path $late_paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {![llength $cell]} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
                || [on_clock $inst]} {
                continue
            }
            dict set late_cells [$inst getName] 1
        }
    }
    if {[dict size $late_cells]} {
        puts "eco: [llength $late_paths] paths through the new cells still miss, [dict size $late_cells] cells on them opened"
        unset_dont_touch [get_cells [dict keys $late_cells]]
        repair_timing -setup -setup_margin [expr {2 * $setup_margin + 10.0}] -skip_cell_moves -skip_placing_again -skip_last_gasp \
            -skip_gate_cloning -skip_remap -skip_pin_swap -skip_buffer_removal
    }
    unset_dont_touch [get_cells *]
    set added [lmap name $added_names {$block findInst $name}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} {
            continue
        }
        if {![dict exists $masters [$inst getName]]} {
            lappend changed $inst
            incr repair_buffers
        } elseif {[dict get $masters [$inst getName]] ne $master} {
            lappend changed $inst
            incr resized
        }
    }
}
puts "eco: repair added $repair_buffers buffers and resized $resized cells"
if {[llength $changed]} {
    legalize_alone $changed
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
estimate_parasitics -placement
set new_pins [outputs_of $added]
puts "eco: worst setup slack through the new cells [worst_through $new_pins max slow] ps, [format %.1f [worst_slack -max]] ps in all"
puts "eco: worst hold slack through the new cells [worst_through $new_pins min fast] ps at the fast corner"

step "route the touched nets"

# Route the touched nets globally, then drop their old wires for the
# detailed router.
global_route -end_incremental
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route in detail"

# Keep vias off the SRAM pin columns, as the route stage does.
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

# route in detail and count the violations
set drc_report $reports/eco_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
foreach blockage $pin_blockages {
    odb::dbObstruction_destroy $blockage
}
if {![file exists $drc_report]} {
    error "eco: the router wrote no violation report"
}
set in [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "eco: $violations violations after detailed routing"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    write_db $out/eco_failed.odb
    error "eco: $violations routing and $antennas antenna violations left, see $drc_report"
}

step "fill"

# Fill the gaps. The new fill is named apart from the start's fill.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_${name_prefix}_ $fillers
global_connect
check_placement -verbose

# Stop on a gap in any row, since the wells must run through every row.
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set cursor [$box xMin]
    set here [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $here] {
        lassign $span left right
        if {$right <= $cursor || $left >= [$box xMax]} {
            continue
        }
        if {$left > $cursor} {
            incr gaps
        }
        set cursor [expr {max($cursor, $right)}]
    }
    if {$cursor < [$box xMax]} {
        incr gaps
    }
}
if {$gaps} {
    error "eco: $gaps gaps left in the rows"
}

step "write the revision"

# write the database, DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# compare the cells with the start
set after {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
        dict set after [$inst getName] [list $master {*}[$inst getLocation]]
    }
}
set lines {}
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name entry} $after {
    lassign $entry master x y
    if {![dict exists $before $name]} {
        dict incr counts added
        lappend lines [format "added    %-40s %-24s %9.3f %9.3f" $name $master [microns $x] [microns $y]]
        continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    if {$master ne $old_master} {
        dict incr counts resized
        lappend lines [format "resized  %-40s %-24s from %s" $name $master $old_master]
    }
    if {$x != $old_x || $y != $old_y} {
        dict incr counts moved
        lappend lines [format "moved    %-40s %-24s %9.3f %9.3f" $name $master [microns $x] [microns $y]]
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        dict incr counts removed
        lappend lines [format "removed  %-40s %s" $name [lindex $entry 0]]
    }
}
set report [open $reports/eco_changes.txt w]
puts $report "eco: [file tail $edit_file] on [file tail $start_db]"
dict for {kind count} $counts {
    puts $report [format "%-8s %6d cells" $kind $count]
}
puts $report [format "%-8s %6d nets" rerouted [llength $rerouted]]
puts $report [format "%-8s %6d" violations $violations]
puts $report ""
puts $report [join $lines \n]
puts $report ""
puts $report [join [lmap name [lsort $rerouted] {string cat "rerouted " $name}] \n]
close $report
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized,\
    [dict get $counts moved] moved, [llength $rerouted] nets rerouted"

# Time the extracted wires after the databases are written, since
# extraction drops the router's patches.
step "time the revision"
source [file join [file dirname [info script]] extraction.tcl]
set_via_resistance $platform
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
report_corners eco

# report the worst slack, and the worst into the two reserved loops
set loops {sc_free {u_admit.sc_free*} deficit {u_arbiter.deficit*}}
set new_pins [outputs_of $added]
set slack [open $reports/eco_loops.txt w]
foreach corner {slow fast} {
    foreach kind {max min} {
        set line [format "%-4s %-5s all %8.2f" $corner [dict get {max setup min hold} $kind] \
            [worst_slack -$kind -corner $corner]]
        foreach {loop pattern} $loops {
            set pins [get_pins -of_objects [get_cells $pattern] -filter "name == D"]
            set paths [find_timing_paths -path_delay $kind -corner $corner -to $pins -sort_by_slack]
            append line [format " %s %8.2f" $loop [get_property [lindex $paths 0] slack]]
        }
        puts "eco: $line"
        puts $slack $line
    }
}
close $slack
report_checks -path_delay max -corner slow -through $new_pins -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/eco_setup_paths.txt
report_checks -path_delay min -corner fast -through $new_pins -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/eco_hold_paths.txt
step ""
puts "eco: done, [format %.0f [tcl::mathop::+ {*}[dict values $step_times]]] s in all"
