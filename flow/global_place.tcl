# Global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_5_scan_swap
set block [ord::get_db_block]

# Stop on an SRAM that is not fixed, lies outside the core, is turned other
# than R0 or MY, or overlaps another.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro check: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro check: $name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro check: $name lies outside the core"
    }
    foreach {other xl yl xh yh} $boxes {
        if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
            error "macro check: $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "macro check: [expr {[llength $boxes] / 5}] SRAMs fixed, inside the core, apart"

# Stop on a supply pin that is not on a supply net of its kind, or a grid
# that does not reach every pin.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "supply check: $open_pins supply pins unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "supply check: every supply pin connected, grid whole"

# Gates of eight inputs and more (the deferred store's record read
# multiplexers, OA332 and the like) bring nine pins each onto M1 and M2.
# Sixteen of them in one gcell needed 111% of what the detailed router can
# fill on M2, and that global route ended over capacity, so each keeps a
# free site on either side.
set wide {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        if {$inputs >= 8 && ![$master isBlock]} {
            lappend wide [$master getName]
        }
    }
}
puts "global place: [llength $wide] masters of eight inputs or more padded"
set_placement_padding -masters $wide -left 1 -right 1

# Spread the cells at a target density somewhat above the mean, to leave room
# for scan, repair and the clock tree. The cells fill 47.7% of the locked
# core at the floorplan, and at 0.60 single gcells of M2 went a track or two
# over their global-route capacity, so the target is held at 0.58.
global_placement -timing_driven -routability_driven -density 0.58

save_stage 3_1_global_place
