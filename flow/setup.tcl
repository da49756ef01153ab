# Shared stage setup

set build $::env(BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# slow corner, every Vt, SRAM last
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Read the constraints, and stop where a name in them matches nothing.
proc read_constraints {file} {
    with_output_to_variable text {read_sdc $file}
    puts -nonewline $text
    if {[regexp -line {^.*(not found|does nothing).*$} $text line]} {
        error "constraints: $file names something that is not in the design: $line"
    }
    reserve_loops
}

# The plan keeps 60 ps of setup slack on the two loops that the change
# orders extend: the shared-credit count and the arbiter's deficits. The
# flow holds their registers to it by adding the reserve to the clock's
# setup uncertainty at their clock pins. Sign-off reads the SDC alone.
proc reserve_loops {} {
    set text [read [set file [open $::env(FUNC_SDC)]]]
    close $file
    if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} $text -> uncertainty]} {
        error "constraints: no setup uncertainty for clk in $::env(FUNC_SDC)"
    }
    set pins [get_pins -of_objects [get_cells {u_admit.sc_free* u_arbiter.deficit*}] -filter "name == CLK"]
    if {[llength $pins] < 100} {
        error "constraints: only [llength $pins] loop registers found"
    }
    set_clock_uncertainty -setup [expr {$uncertainty + 60}] $pins
}

# Read a saved stage with its constraints and wire values.
proc load_stage {name} {
    read_db $::build/$name.odb

    # Repair sizes, buffers and moves cells but rebuilds no cone of logic,
    # so that a change order's script finds the RTL's decisions as nets of
    # the routed database.
    set_opt_config -keep_logic 1
    read_constraints $::env(FUNC_SDC)
    source $::flow_dir/wire_rc.tcl

    # M1 carries the cell pins and rails, so signal routing starts on M2.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage for the next one and a DEF for the other tools.
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "flow: saved $name"
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
