source [file dirname [info script]]/open.tcl

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc sequential {cell} {
    get_property [get_lib_cells -of_objects $cell] is_sequential
}

# the fan-in cones of registers, without registers
# A cone that reaches a port also holds the top instance, which has no name and is left out.
proc cone_cells {registers} {
    set names {}
    foreach cell [get_cells [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] -flat -only_cells]] {
        if {[get_full_name $cell] ne "" && ![sequential $cell]} {
            lappend names [get_full_name $cell]
        }
    }
    return $names
}

# CRC data term, as global placement selects it
set term_cells {}
foreach pattern $CRC_TERM_REGISTERS {
    set registers [get_cells -quiet $pattern]
    if {![llength $registers]} {
        error "wire_demand: no register matches $pattern"
    }
    lappend term_cells {*}[cone_cells $registers]
}
set term_cells [lsort -unique $term_cells]
if {![llength $term_cells]} {
    error "wire_demand: the CRC data term has no cells"
}
set out [open $stage_dir/crc_term_cells.txt w]
puts $out [join $term_cells \n]
close $out

# GFP delineator cells and the gates that feed its registers
set gfp_registers {}
set gfp_cells {}
foreach cell [get_cells -quiet u_gfp.*] {
    lappend gfp_cells [get_full_name $cell]
    if {[sequential $cell]} {
        lappend gfp_registers $cell
    }
}
if {![llength $gfp_registers]} {
    error "wire_demand: no register of u_gfp found"
}
set gfp_cells [lsort -unique [concat $gfp_cells [cone_cells $gfp_registers]]]
set out [open $stage_dir/gfp_cells.txt w]
puts $out [join $gfp_cells \n]
close $out

# 1 um bins over the core
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set bin_x0 [expr {int(floor($core_x0))}]
set bin_y0 [expr {int(floor($core_y0))}]
set bin_x1 [expr {int(ceil($core_x1))}]
set bin_y1 [expr {int(ceil($core_y1))}]
for {set x $bin_x0} {$x < $bin_x1} {incr x} {
    for {set y $bin_y0} {$y < $bin_y1} {incr y} {
        set open_area($x,$y) [expr {(min($x + 1, $core_x1) - max($x, $core_x0)) * (min($y + 1, $core_y1) - max($y, $core_y0))}]
        set cell_area($x,$y) 0.0
        set pins($x,$y) 0
        set rudy($x,$y) 0.0
    }
}

# adds weight times the overlap of a box with each bin, within the core
proc spread {name x0 y0 x1 y1 weight} {
    upvar #0 $name bins
    global bin_x0 bin_y0 bin_x1 bin_y1 core_x0 core_y0 core_x1 core_y1
    set x0 [expr {max($x0, $core_x0)}]
    set y0 [expr {max($y0, $core_y0)}]
    set x1 [expr {min($x1, $core_x1)}]
    set y1 [expr {min($y1, $core_y1)}]
    for {set x [expr {max($bin_x0, int(floor($x0)))}]} {$x < min($bin_x1, ceil($x1))} {incr x} {
        set width [expr {min($x + 1, $x1) - max($x, $x0)}]
        if {$width <= 0} continue
        for {set y [expr {max($bin_y0, int(floor($y0)))}]} {$y < min($bin_y1, ceil($y1))} {incr y} {
            set height [expr {min($y + 1, $y1) - max($y, $y0)}]
            if {$height > 0} {
                set bins($x,$y) [expr {$bins($x,$y) + $width * $height * $weight}]
            }
        }
    }
}

# cells
# Macros take their area from the open area, and pins are counted in the bin of the cell centre.
foreach inst [$block getInsts] {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    if {[[$inst getMaster] isBlock]} {
        spread open_area $x0 $y0 $x1 $y1 -1.0
        continue
    }
    spread cell_area $x0 $y0 $x1 $y1 1.0
    set x [expr {int(floor(($x0 + $x1) / 2))}]
    set y [expr {int(floor(($y0 + $y1) / 2))}]
    if {![info exists pins($x,$y)]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr pins($x,$y)
        }
    }
}

# wire demand (RUDY)
# A net whose pins line up has a box of no area, so each side is taken as at least one row (0.27 um).
set min_side 0.27
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    lassign [microns [$net getTermBBox]] x0 y0 x1 y1
    set width [expr {max($x1 - $x0, $min_side)}]
    set height [expr {max($y1 - $y0, $min_side)}]
    spread rudy $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] [expr {($width + $height) / ($width * $height)}]
}

# bins table
set totals [dict create bins 0 open_area 0.0 cell_area 0.0 pins 0 rudy 0.0]
set out [open $stage_dir/bins.csv w]
puts $out "x_um,y_um,open_area_um2,cell_area_um2,signal_pins,rudy_um"
for {set x $bin_x0} {$x < $bin_x1} {incr x} {
    for {set y $bin_y0} {$y < $bin_y1} {incr y} {
        set open_area($x,$y) [expr {max(0.0, $open_area($x,$y))}]
        puts $out [format "%d,%d,%.3f,%.3f,%d,%.3f" $x $y $open_area($x,$y) $cell_area($x,$y) $pins($x,$y) $rudy($x,$y)]
        dict incr totals bins
        foreach field {open_area cell_area pins rudy} {
            dict set totals $field [expr {[dict get $totals $field] + [set ${field}($x,$y)]}]
        }
    }
}
close $out
dict for {field total} $totals {
    if {$total == 0} {
        error "wire_demand: the bins hold no $field"
    }
}

puts [format "wire_demand: %d CRC data term cells, %d GFP cells, %d bins of 1 um" \
    [llength $term_cells] [llength $gfp_cells] [dict get $totals bins]]
puts [format "wire_demand: %.1f um2 of cells and %d signal pins in %.1f um2 open, %.1f um/um2 of wire on average" \
    [dict get $totals cell_area] [dict get $totals pins] [dict get $totals open_area] \
    [expr {[dict get $totals rudy] / [dict get $totals open_area]}]]
