source [file dirname [info script]]/open.tcl

# standard-cell area after scan replacement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
        set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite $PLACE_SITE]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_width [expr {$site_width * round(sqrt($core_area / $CORE_ASPECT_RATIO) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
puts [format "outline: cells %.1f um2 after scan replacement, macros %.1f um2, core %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

if {[info exists CORE_WIDTH]} {
    puts [format "outline: fixed at %.3f x %.3f um, utilization %.2f%%" $CORE_WIDTH $CORE_HEIGHT \
        [expr {100.0 * ($cell_area + $macro_area) / ($CORE_WIDTH * $CORE_HEIGHT)}]]
    set core_width $CORE_WIDTH
    set core_height $CORE_HEIGHT
    set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
    set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
}

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]

# tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $TRACKS {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

set report [open $stage_dir/outline.txt w]
puts $report [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_width_um %.3f\ncore_height_um %.3f" \
    $cell_area $macro_area $core_width $core_height]
close $report

save_stage floorplan
