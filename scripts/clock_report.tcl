# Clock tree skew and insertion delay of the routed layout

proc fail {text} {
    puts "clock_report: FAIL $text"
    exit 1
}

foreach name {TECH_LEF CELL_LEFS CLOCK_DEF CLOCK_REPORT SLOW_LIBS FAST_LIBS MACRO_LIBS FUNC_SDC PLATFORM_DIR CLOCK_PORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(CLOCK_DEF) $::env(FUNC_SDC)] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# libraries at both corners, the SRAM's one view in each
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# The SDC counts port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Stop on a clock that is missing, or whose registers hang on the port's
# own net, which means there is no tree.
set clocks {}
foreach name $::env(CLOCK_PORTS) {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] == 0} {
        fail "the constraints define no clock $name"
    }
    set_propagated_clock $clock
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "there is no port $name, or it has no net"
    }
    set direct 0
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr direct
        }
    }
    if {$direct > 1} {
        fail "$name drives $direct registers from its port with no tree between"
    }
    lappend clocks $name
}

# Stop on a clock net without wires: the measure is of the routed layout.
set clock_nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {!$clock_nets} {
    fail "no net is marked as a clock net"
}
if {[llength $unrouted]} {
    fail "[llength $unrouted] clock nets have no wires, [lindex $unrouted 0] first"
}

# Read sign-off's parasitics where a run has left them, so that the figures
# are sign-off's. Otherwise extract. On the base the flow's own extraction
# gave 0.5% less insertion delay than sign-off's (run rc-1).
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
    puts "clock_report: parasitics from $spef"
} else {
    set spef [file rootname $::env(CLOCK_REPORT)].spef
    source [file join [file dirname [info script]] .. flow extraction.tcl]
    set_via_resistance $::env(PLATFORM_DIR)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    puts "clock_report: parasitics extracted into $spef"
}
read_spef $spef

# Return the arrival at a clock pin, midway between early and late, for the
# edge that the pin is active on.
proc arrival {pin clock edge corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    set side [expr {$edge eq "rise" ? "r" : "f"}]
    # The pattern is lazy, so the late value is held to the end of its word.
    if {![regexp "\\($clock $mark\\)\[^\n\]*?$side (\[-0-9.\]+):(\[-0-9.\]+)(?=\\s|\$)" $text -> early late]} {
        fail "no $edge arrival of $clock at [get_full_name $pin] at the $corner corner: [string trim $text]"
    }
    expr {($early + $late) / 2.0}
}

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-8s %-5s %6s %8s %8s %8s %7s %6s %10s" clock corner sinks min_ps mean_ps max_ps skew_ps macros macro_ps]
foreach name $clocks {
    set sinks {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
            lappend sinks [list $pin $edge]
        }
    }
    if {![llength $sinks]} {
        fail "$name reaches no register"
    }
    foreach corner {slow fast} {
        set registers {}
        set macros {}
        foreach sink $sinks {
            lassign $sink pin edge
            set time [arrival $pin $name $edge $corner]
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL"} {
                fail "the layout has no instance for [get_full_name $pin]"
            }
            if {[[$inst getMaster] isBlock]} {
                lappend macros $time
            } else {
                lappend registers $time
            }
        }
        if {![llength $registers]} {
            fail "$name reaches no register at the $corner corner"
        }
        set low [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set offset "-"
        if {[llength $macros]} {
            set far 0.0
            foreach time $macros {
                if {abs($time - $mean) > abs($far)} {
                    set far [expr {$time - $mean}]
                }
            }
            set offset [format %.1f $far]
        }
        set line [format "%-8s %-5s %6d %8.1f %8.1f %8.1f %7.1f %6d %10s" $name $corner [llength $registers] \
            $low $mean $high [expr {$high - $low}] [llength $macros] $offset]
        puts "clock_report: $line"
        puts $out $line
    }
}

# worst slew at the register clock pins, over both corners
foreach name $clocks {
    set worst 0.0
    foreach pin [all_registers -clock $name -clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set line [format "%-8s worst clock-pin slew %.1f ps" $name $worst]
    puts "clock_report: $line"
    puts $out $line
}
puts $out "Arrivals are midway between early and late, derates included, with the parasitics of $spef."
puts $out "macro_ps is the SRAM clock pin farthest from the registers' mean arrival."
close $out
puts "clock_report: PASS [llength $clocks] clocks measured at two corners"
exit 0
