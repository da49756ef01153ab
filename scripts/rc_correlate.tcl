# Flow wire estimates against sign-off's parasitics

proc fail {text} {
    puts "rc_correlate: FAIL $text"
    exit 1
}

foreach name {RC_DB RC_SPEF RC_OUT RC_SETTINGS SLOW_LIBS MACRO_LIBS FUNC_SDC PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(RC_DB) $::env(RC_SPEF) $::env(RC_SETTINGS) $::env(FUNC_SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file does not exist or is empty"
    }
}
set out $::env(RC_OUT)
file mkdir $out
set layers [expr {[info exists ::env(RC_LAYERS)] ? $::env(RC_LAYERS) : {M2 M3 M4 M5 M6 M7}}]
set endpoint_count [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : 200}]
set clock_name [expr {[info exists ::env(RC_CLOCK)] ? $::env(RC_CLOCK) : "clk"}]
set script_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# slow corner, every Vt, SRAM last
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(RC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the via resistance that extraction uses: the platform's, in ohms.
source [file join $script_dir .. flow extraction.tcl]
set_via_resistance $::env(PLATFORM_DIR)
set routing {}
set cut_layers {}
set via_ohms {}
foreach layer [$tech getLayers] {
    switch [$layer getType] {
        ROUTING {
            lappend routing [$layer getName]
        }
        CUT {
            lappend cut_layers [$layer getName]
            lappend via_ohms "[$layer getName]=[$layer getResistance]"
        }
    }
}

# Return the cut layer and the number of cuts of a via.
proc via_cuts {via} {
    set key [$via getName]
    if {![info exists ::via_cache($key)]} {
        set cut ""
        set count 0
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                set cut [$layer getName]
                incr count
            }
        }
        if {!$count} {
            fail "via $key has no cut"
        }
        set ::via_cache($key) [list $cut $count]
    }
    return $::via_cache($key)
}

# Measure every routed net: centreline length on each layer, and cuts on
# each via layer, a via of n cuts counting 1/n.
puts "rc_correlate: measuring the routed nets of $::env(RC_DB)"
set units [$block getDbUnitsPerMicron]
set table [open $out/nets.tsv w]
puts $table [join [concat net kind $routing $cut_layers] \t]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed 0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    array unset length
    array unset cuts
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [via_cuts $via] cut count
            set cuts($cut) [expr {[info exists cuts($cut)] ? $cuts($cut) + 1.0 / $count : 1.0 / $count}]
        } elseif {![$iterator isPatch]} {
            set dx [$shape getDX]
            set dy [$shape getDY]
            set layer [[$shape getTechLayer] getName]
            set span [expr {double(max($dx, $dy) - min($dx, $dy)) / $units}]
            set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $span : $span}]
        }
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set row [list [$net getName] $kind]
    foreach layer $routing {
        lappend row [format %.3f [expr {[info exists length($layer)] ? $length($layer) : 0.0}]]
    }
    foreach cut $cut_layers {
        lappend row [format %.3f [expr {[info exists cuts($cut)] ? $cuts($cut) : 0.0}]]
    }
    puts $table [join $row \t]
    incr routed
    if {$kind eq "clock"} {
        incr clock_nets
    }
}
close $table
if {!$routed} {
    fail "$::env(RC_DB) has no routed net"
}
puts "rc_correlate: $routed routed nets, $clock_nets of them clock nets"

# Return the mean, least and greatest arrival of the clock at the register
# clock pins, midway between early and late. SRAMs and clock gates are
# left out, as in the port budgets of the SDC.
proc clock_insertion {name} {
    set times {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
                continue
            }
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    set gate 1
                }
            }
            if {$gate} {
                continue
            }
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {$early eq "" || $late eq ""} {
                fail "no arrival of $name at [get_full_name $pin]"
            }
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} {
        fail "$name reaches no register"
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $times]
}

proc endpoint_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "no setup slack at [get_full_name $pin]"
        }
        lappend slacks $slack
    }
    return $slacks
}

# Time the layout with sign-off's parasitics. The constraints come after
# them, so that the port budgets follow this tree.
puts "rc_correlate: timing with $::env(RC_SPEF)"
if {[catch {read_spef $::env(RC_SPEF)} message]} {
    fail "cannot read $::env(RC_SPEF): $message"
}

# Stop where the parasitics leave many drivers bare, as a cut-off SPEF or
# one of another layout would.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
    fail "no count of unannotated drivers: [string trim $text]"
}
if {$bare > 0.01 * $routed} {
    fail "$bare drivers have no parasitics in $::env(RC_SPEF)"
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set paths [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
set endpoints {}
set seen {}
foreach path $paths {
    if {[llength $endpoints] == $endpoint_count} {
        break
    }
    set pin [get_property $path endpoint]
    if {![dict exists $seen [get_full_name $pin]]} {
        dict set seen [get_full_name $pin] 1
        lappend endpoints $pin
    }
}
if {[llength $endpoints] < $endpoint_count} {
    fail "only [llength $endpoints] setup endpoints found, $endpoint_count asked"
}
set slacks(signoff) [endpoint_slacks $endpoints]
set insertion(signoff) [clock_insertion $clock_name]

# Time the same layout with the flow's estimates.
source $::env(RC_SETTINGS)
set sources {signoff}
set estimates {}
foreach kind {placement global_routing} {
    puts "rc_correlate: timing with the flow's $kind estimate"
    set spef $out/estimate_$kind.spef
    file delete $spef
    estimate_parasitics -$kind -spef_file $spef
    if {![file exists $spef]} {
        fail "the $kind estimate wrote no $spef"
    }
    lappend estimates --estimate $kind=$spef
    set slacks($kind) [endpoint_slacks $endpoints]
    set insertion($kind) [clock_insertion $clock_name]
    lappend sources $kind
}

# the flow's own extraction, where one is given
if {[info exists ::env(RC_FLOW_SPEF)] && $::env(RC_FLOW_SPEF) ne ""} {
    if {![file isfile $::env(RC_FLOW_SPEF)]} {
        fail "$::env(RC_FLOW_SPEF) does not exist"
    }
    puts "rc_correlate: timing with $::env(RC_FLOW_SPEF)"
    if {[catch {read_spef $::env(RC_FLOW_SPEF)} message]} {
        fail "cannot read $::env(RC_FLOW_SPEF): $message"
    }
    lappend estimates --estimate extraction=$::env(RC_FLOW_SPEF)
    set slacks(extraction) [endpoint_slacks $endpoints]
    set insertion(extraction) [clock_insertion $clock_name]
    lappend sources extraction
}

# Fit the layers to sign-off's nets and compare the estimates net by net.
puts "rc_correlate: fitting layers $layers"
set fit_status [catch {exec python3 [file join $script_dir rc_fit.py] --nets $out/nets.tsv --signoff $::env(RC_SPEF) \
    --layers $layers --via-ohms [join $via_ohms] {*}$estimates --report $out/fit.txt --tcl $out/fitted_rc.tcl 2>@1} fit_output]
puts $fit_output
if {$fit_status} {
    fail "the fit stopped, see above"
}

# slack and insertion of each source against sign-off's
set report [open $out/rc_correlate.txt w]
puts $report "rc_correlate: [file tail $::env(RC_DB)] with $::env(RC_SPEF), wire values of $::env(RC_SETTINGS)"
puts $report ""
set in [open $out/fit.txt]
puts -nonewline $report [read $in]
close $in
puts $report ""
puts $report [format "%-16s %-34s   %s" "" "clock insertion (ps)" "$endpoint_count worst setup endpoints (ps)"]
puts $report [format "%-16s %7s %7s %7s %6s   %7s %7s %7s %7s" source mean min max ratio slack diff spread worst]
lassign $insertion(signoff) reference_mean
foreach source $sources {
    lassign $insertion($source) mean low high sinks
    set differences [lmap flow $slacks($source) signoff $slacks(signoff) {expr {$flow - $signoff}}]
    set count [llength $differences]
    set average [expr {[tcl::mathop::+ {*}$differences] / $count}]
    set deviation [expr {sqrt([tcl::mathop::+ {*}[lmap value $differences {expr {($value - $average) ** 2}}]] / $count)}]
    set worst [tcl::mathfunc::max {*}$differences]
    set slack_mean [expr {[tcl::mathop::+ {*}$slacks($source)] / $count}]
    set line [format "%-16s %7.1f %7.1f %7.1f %6.3f   %7.1f %7.1f %7.1f %7.1f" $source $mean $low $high \
        [expr {$mean / $reference_mean}] $slack_mean $average $deviation $worst]
    puts $report $line
    puts "rc_correlate: $line"
}
puts $report ""
puts $report "Insertion is the arrival of $clock_name at $sinks register clock pins, midway between early and late."
puts $report "Slack is setup at the slow corner, its mean over the endpoints. diff is the source's slack less"
puts $report "sign-off's, spread its standard deviation and worst its largest, the most optimistic."
puts $report ""
puts $report [format "%-60s %s" endpoint [join [lmap source $sources {format %14s $source}]]]
for {set index 0} {$index < $endpoint_count} {incr index} {
    set line [format "%-60s" [get_full_name [lindex $endpoints $index]]]
    foreach source $sources {
        append line [format " %14.1f" [lindex $slacks($source) $index]]
    }
    puts $report $line
}
close $report
puts "rc_correlate: wrote $out/rc_correlate.txt and $out/fitted_rc.tcl"
puts "rc_correlate: PASS"
exit 0
