# Global route of a routed placement again with every layer's capacity cut by a reserve, which stands for the tracks
# that a metal-only change needs later. The stage route's guides and the repair are not used.
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set_propagated_clock [all_clocks]

set reserve $::env(ROUTE_RESERVE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer [expr {$adjustment + $reserve}]
}

# clock trunks, as the route stage gives them
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {![llength $loads]} continue
    if {[llength [lsearch -all -inline -not -glob [lmap inst $loads { $inst getName }] clkbuf*]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set report $stage_dir/congestion.rpt
file delete $report
global_route -congestion_report_file $report -verbose

# edges over derated capacity
set edges 0
set summary [open $stage_dir/reserve.txt w]
if {[file exists $report]} {
    set text [read [open $report]]
    set edges [llength [regexp -all -inline -line {^violation type:} $text]]
    if {!$edges} {
        error "route_reserve: $report holds no entry that this script can read"
    }
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
        puts $summary [format "edge at (%.1f, %.1f) um" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
puts $summary "reserve $reserve: $edges gcell edges over their derated capacity"
close $summary
puts [read [open $stage_dir/reserve.txt]]
if {$edges} {
    error "route_reserve: $edges gcell edges over their derated capacity with a reserve of $reserve"
}
