# Clock trees, then setup and hold repair

source [file join [file dirname [info script]] corners.tcl]
load_stage 3_4_detail_place 0
set block [ord::get_db_block]

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && [[$iterm getMTerm] getName] eq "CLK"}
}

proc is_rising_register {iterm} {
    regexp {^(DFFH|SDFH)} [[[$iterm getInst] getMaster] getName]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return {net inverted} for every net below a clock net that is reached
# through buffers and inverters alone.
proc tree_nets {net} {
    set found [list [list $net 0]]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set next [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                    lappend found $next
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# Take the SRAM clock pins off their nets before the tree is built, because
# the tree builder gives macros a branch of their own that arrives well ahead
# of the registers. They are hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "cts: [$inst getName] has no net on $name"
        }
        lappend sram_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins taken off the tree"

# Build the trees with skew bounded, since the tree builder otherwise spends
# skew on timing, and registers on port paths must stay within 50 ps of the
# mean arrival. Clock nets keep the default rule, because a wider rule on
# the root nets can stop timing repair after the tree.
clock_tree_synthesis -max_skew 30 -apply_ndr none
report_cts -out_file $reports/4_cts_tree.txt

# Give each SRAM a buffer of its own beside its clock pins, fed from the
# input of the nearest leaf buffer of its old net's tree that clocks
# rising-edge registers without an inversion. The SRAM is then clocked
# close to the registers, while the leaf keeps its load.
set sram_buffers 0
foreach {iterm root_name} $sram_pins {
    dict lappend by_sram [$iterm getInst] $iterm
    dict set root_of [$iterm getInst] $root_name
}
dict for {sram iterms} $by_sram {
    set root [$block findNet [dict get $root_of $sram]]
    if {$root eq "NULL"} {
        error "cts: the clock net [dict get $root_of $sram] is gone after the tree"
    }
    lassign [centre [[lindex $iterms 0] getBBox]] pin_x pin_y
    set best ""
    set best_distance 0
    foreach entry [tree_nets $root] {
        lassign $entry net inverted
        if {$inverted} {
            continue
        }
        set leaf 0
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[$other isInputSignal] && [is_register_clock $other] && [is_rising_register $other]} {
                set leaf 1
            }
        }
        if {!$leaf || $driver eq ""} {
            continue
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        lassign [centre [$buffer getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf under [dict get $root_of $sram] for [$sram getName]"
    }

    # the feed of the chosen leaf
    set feed ""
    foreach other [$best getITerms] {
        if {[$other isInputSignal]} {
            set feed [$other getNet]
        }
    }

    # Stand the buffer just outside the SRAM on its pin side.
    set box [$sram getBBox]
    set gap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - [[$best getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    set name "clk_sram_buffer_$sram_buffers"
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set net [odb::dbNet_create $block "clk_sram_$sram_buffers"]
    $net setSigType CLOCK
    foreach other [$buffer getITerms] {
        if {[$other isInputSignal]} {
            $other connect $feed
        } elseif {[$other isOutputSignal]} {
            $other connect $net
        }
    }
    foreach pin $iterms {
        $pin connect $net
    }
    $buffer setLocation $x [expr {$pin_y - [[$best getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s fed from %s, the leaf %.1f um from its pins" [$sram getName] [$feed getName] \
        [microns $best_distance]]
    incr sram_buffers
}
global_connect
detailed_placement

# Read the constraints again, so that the port budgets count from the
# built tree.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency
report_corners 4_1_tree

# Repair setup, then hold at both corners. The hold margin covers the step
# from placement estimates to extracted wires.
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15

# legalize and check
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_cts
report_clock_skew -setup
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/4_cts_hold_paths.txt
report_design_area

save_stage 4_cts
