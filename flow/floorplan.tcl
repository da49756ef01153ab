# Floorplan: outline, rows and tracks

source [file join [file dirname [info script]] setup.tcl]

# read the kit views and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $build/1_synth.v
link_design $top
read_constraints $::env(FUNC_SDC)

# add up cell and SRAM area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]

# Keep the 2:1 outline recorded at the first RTL freeze, 437 rows of 4,450
# sites inside an even margin of 8 rows. It was sized for the cells and SRAMs
# of that RTL at 46%, and the outline is a locked goal, so later RTL fills it
# more densely rather than moving it.
set margin 2.16
set row_height 0.27
set site_width 0.054
set rows 437
set sites 4450
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]

# rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# report what was built
set core [$block getCoreArea]
set built [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "floorplan: utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / $built}]]

save_stage 2_1_floorplan
