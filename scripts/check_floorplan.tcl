# Floorplan and scan check
# Usage: FLOORPLAN_DEF=.. PLACED_DEF=.. SYNCS=.. openroad -exit -no_init scripts/check_floorplan.tcl
# PLATFORM_DIR names the ASAP7 platform; run from the repository root.

foreach name {FLOORPLAN_DEF PLACED_DEF SYNCS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: $name is not set"
        exit 1
    }
}
set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
set syncs_file $::env(SYNCS)
set platform $::env(PLATFORM_DIR)
set passed 0
set failed 0
set missed 0

# Read the open items. A failing item that stands there as floorplan:NAME is
# reported as a listed miss with its reason, and fails nothing.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set listed [dict create]
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^floorplan:(\S+)\s+(.+)$} $line -> item reason]} {
            dict set listed $item $reason
        }
    }
    close $stream
}

proc result {name ok detail} {
    if {$ok} {
        puts "PASS  $name: $detail"
        incr ::passed
    } elseif {[dict exists $::listed $name]} {
        puts "MISS  $name: $detail (listed in signoff/pending: [dict get $::listed $name])"
        incr ::missed
    } else {
        puts "FAIL  $name: $detail"
        incr ::failed
    }
}

# Read one DEF into a database of its own, with the kit views.
proc load_def {path} {
    if {![file exists $path]} {
        error "check_floorplan: $path does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        odb::read_lef $db $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    odb::read_lef $db $::platform/lef/fakeregfile_128x64.lef
    odb::read_def [$db getTech] $path
    return [[$db getChip] getBlock]
}

proc um {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc box_um {block box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $block $value}
}

# utilization and outline at the floorplan
set block [load_def $floorplan_def]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        continue
    }
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}
lassign [box_um $block [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set utilization [expr {100 * $area / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]
result utilization [expr {abs($utilization - 46.0) <= 0.5}] [format "%.2f%% of the core at the floorplan, target 46%%" $utilization]

lassign [box_um $block [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set ratio [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
result outline [expr {abs($ratio - 2.0) <= 0.01}] [format "die %.3f x %.3f um, %.3f:1" \
    [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $ratio]
set floorplan_die [list $die_x1 $die_y1 $die_x2 $die_y2]

# the placed design
set block [load_def $placed_def]
lassign [box_um $block [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um $block [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
result outline_kept [expr {[list $die_x1 $die_y1 $die_x2 $die_y2] == $floorplan_die}] "placed die equals the floorplan's"

# pins: north edge, vertical layers up to M7, hub order from west to east
proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return -1
}
set groups {}
for {set port 0} {$port < 8} {incr port} {
    lappend groups "req${port}_valid req${port}_data req${port}_ready"
}
lappend groups "cfg_req_valid cfg_req_last cfg_req_data cfg_req_ready cfg_rsp_valid cfg_rsp_last cfg_rsp_data cfg_rsp_ready"
lappend groups "clk ref_clk rst_n ref_rst_n scan_en test_mode scan_in scan_out"
lappend groups "cpl_valid cpl_hdr cpl_ready cpl_ret_valid cpl_ret_data"
lappend groups "gnt_valid gnt_data"
set rank {}
set position 0
foreach group $groups {
    foreach base $group {
        dict set rank $base $position
        incr position
    }
}

set off_edge {}
set wrong_layer {}
set placed {}
set unknown {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    regsub {\[\d+\]$} $name {} base
    if {![dict exists $rank $base]} {
        lappend unknown $name
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend off_edge $name
        continue
    }
    set box [lindex $boxes 0]
    lassign [box_um $block $box] x1 y1 x2 y2
    if {abs($y2 - $die_y2) > 0.001} {
        lappend off_edge $name
    }
    if {[[$box getTechLayer] getName] ni {M3 M5 M7}} {
        lappend wrong_layer $name
    }
    lappend placed [list [expr {($x1 + $x2) / 2}] [dict get $rank $base] [bit_of $name] $name]
}
set missing {}
dict for {base position} $rank {
    if {![llength [lsearch -all -regexp [lmap entry $placed {lindex $entry 3}] "^${base}(\\\[\\d+\\\])?\$"]]} {
        lappend missing $base
    }
}
result pin_groups [expr {![llength $missing]}] "[llength $missing] of the hub's ports missing [lrange $missing 0 4]"
result pin_names [expr {![llength $unknown]}] "[llength $unknown] ports outside the hub's groups [lrange $unknown 0 4]"
result pin_edge [expr {![llength $off_edge]}] "[llength $off_edge] of [llength $placed] signal pins off the north edge [lrange $off_edge 0 4]"
result pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins not on M3, M5 or M7 [lrange $wrong_layer 0 4]"
set by_x [lmap entry [lsort -real -index 0 $placed] {lindex $entry 3}]
set by_rank [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $placed]] {lindex $entry 3}]
set misplaced 0
foreach a $by_x b $by_rank {
    if {$a ne $b} {
        incr misplaced
        if {$misplaced == 1} {
            set first "$a stands where $b belongs"
        }
    }
}
result pin_order [expr {$misplaced == 0}] [expr {$misplaced ? "$misplaced pins out of order, first $first" : "[llength $by_x] pins in the hub's order"}]

# SRAMs: R0 and MY back to back, south third, channels of 10 um leading north
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 12}] "[llength $macros] SRAMs"
set boxes {}
foreach inst $macros {
    dict set boxes [$inst getName] [box_um $block [$inst getBBox]]
}
set third [expr {$core_y1 + ($core_y2 - $core_y1) / 3.0}]
set bad_orient {}
set unpaired {}
set high {}
set narrow {}
foreach inst $macros {
    set name [$inst getName]
    lassign [dict get $boxes $name] x1 y1 x2 y2
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend bad_orient "$name $orient"
        continue
    }
    if {$y2 > $third + 0.01} {
        lappend high $name
    }

    # the partner sits against the back, the pins face out
    set partner ""
    foreach other $macros {
        lassign [dict get $boxes [$other getName]] ox1 oy1 ox2 oy2
        if {$orient eq "R0" && [$other getOrient] eq "MY" && abs($ox1 - $x2) < 0.001 && abs($oy1 - $y1) < 0.001} {
            set partner [$other getName]
        }
        if {$orient eq "MY" && [$other getOrient] eq "R0" && abs($ox2 - $x1) < 0.001 && abs($oy1 - $y1) < 0.001} {
            set partner [$other getName]
        }
    }
    if {$partner eq ""} {
        lappend unpaired $name
    }

    # nothing but cells within 10 um of the pin edge, nor above the channel
    if {$orient eq "R0"} {
        set channel [list [expr {$x1 - 10.0}] $y1 $x1 $core_y2]
    } else {
        set channel [list $x2 $y1 [expr {$x2 + 10.0}] $core_y2]
    }
    lassign $channel cx1 cy1 cx2 cy2
    if {$cx1 < $core_x1 - 0.001 || $cx2 > $core_x2 + 0.001} {
        lappend narrow "$name (core edge)"
    }
    dict for {other box} $boxes {
        lassign $box ox1 oy1 ox2 oy2
        if {$other ne $name && $ox1 < $cx2 - 0.001 && $cx1 + 0.001 < $ox2 && $oy1 < $cy2 && $cy1 < $oy2} {
            lappend narrow "$name ($other)"
        }
    }
}
result macro_orientation [expr {![llength $bad_orient]}] "[llength $bad_orient] SRAMs not in R0 or MY [lrange $bad_orient 0 3]"
result macro_pairs [expr {![llength $unpaired]}] "[llength $unpaired] SRAMs without a back-to-back partner [lrange $unpaired 0 3]"
result macro_south_third [expr {![llength $high]}] "[llength $high] SRAMs above the south third [lrange $high 0 3]"
result macro_channels [expr {![llength $narrow]}] "[llength $narrow] pin edges without a clear 10 um channel north [lrange $narrow 0 3]"

# keep-outs: no row within 2 um of an SRAM, and once the cells are legal
# (CHECK_CELLS=1) no cell there either
set halo 2.0
proc near_sram {box} {
    lassign $box x1 y1 x2 y2
    dict for {name sram} $::boxes {
        lassign $sram mx1 my1 mx2 my2
        if {$x1 < $mx2 + $::halo - 0.001 && $mx1 - $::halo + 0.001 < $x2 && $y1 < $my2 + $::halo - 0.001 && $my1 - $::halo + 0.001 < $y2} {
            return $name
        }
    }
    return ""
}
set rows_near 0
foreach row [$block getRows] {
    if {[near_sram [box_um $block [$row getBBox]]] ne ""} {
        incr rows_near
    }
}
result halo_rows [expr {$rows_near == 0}] "$rows_near rows within $halo um of an SRAM"
if {[info exists ::env(CHECK_CELLS)] && $::env(CHECK_CELLS)} {
    set cells_near 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set sram [near_sram [box_um $block [$inst getBBox]]]
        if {$sram ne ""} {
            incr cells_near
            if {$cells_near <= 3} {
                puts "      [$inst getName] ([[$inst getMaster] getName]) beside $sram"
            }
        }
    }
    result halo_cells [expr {$cells_near == 0}] "$cells_near cells within $halo um of an SRAM"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result channel_blockages [expr {$soft >= [llength $macros]}] "$soft soft placement blockages for [llength $macros] SRAM pin edges"

# scan chains: 16, each from scan_in to scan_out, one clock each
set syncs {}
set in [open $syncs_file]
foreach line [split [read $in] \n] {
    if {[llength $line] == 2} {
        lappend syncs "[lindex $line 1]."
    }
}
close $in

proc clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Return the SI pins that a net reaches through buffers and inverters, and
# whether it reaches the scan output.
proc shift_targets {net out_net} {
    set pins {}
    set reached 0
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        if {$net eq $out_net} {
            set reached 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend pins $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    list $pins $reached
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chains 0
set chained 0
set problems {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL" || [$out getNet] eq "NULL"} {
        lappend problems "chain $chain has no ports"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set ended 0
    while {$length <= $scan_flops} {
        lassign [shift_targets $net [$out getNet]] shift_pins ended
        if {$ended && ![llength $shift_pins]} {
            break
        }
        set ended 0
        if {[llength $shift_pins] != 1} {
            lappend problems "chain $chain forks or stops after $length flops"
            break
        }
        set inst [[lindex $shift_pins 0] getInst]
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $syncs {
            if {[string first $prefix $name] == 0} {
                lappend problems "chain $chain holds synchronizer flop $name"
            }
        }
        dict set clocks [clock_of [$inst findITerm CLK]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at $name"
            break
        }
    }
    set want [expr {$chain == 15 ? "ref_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $want]} {
        lappend problems "chain $chain is clocked by [dict keys $clocks], not $want alone"
    }
    if {$ended} {
        incr chains
        incr chained $length
    }
}
result scan_chains [expr {$chains == 16 && ![llength $problems]}] "$chains of 16 chains whole and on one clock [lrange $problems 0 3]"
result scan_coverage [expr {$scan_flops > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# routing layers: the flow's setting and the pins, up to M7
set in [open flow/setup.tcl]
set text [read $in]
close $in
set layers_ok [regexp {set_routing_layers -signal M([1-9])-M([1-9]) -clock M([1-9])-M([1-9])} $text -> low high clock_low clock_high]
if {$layers_ok} {
    set layers_ok [expr {$low >= 1 && $high == 7 && $clock_high <= 7}]
    set detail "signal M$low-M$high, clock M$clock_low-M$clock_high"
} else {
    set detail "no set_routing_layers in flow/setup.tcl"
}
result routing_layers $layers_ok $detail

puts "check_floorplan: $passed passed, $missed listed misses, $failed failed"
if {$failed} {
    exit 1
}
