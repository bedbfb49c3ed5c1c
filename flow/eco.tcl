set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set_propagated_clock [all_clocks]
aim_port_margins

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc timing_summary {name} {
    global stage_dir
    set summary [open $stage_dir/${name}_timing.txt w]
    foreach corner {slow fast} {
        puts $summary [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
        puts $summary [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
    close $summary
    puts [read [open $stage_dir/${name}_timing.txt]]
}

# parasitics of the routed layout, one file a corner
# ECO_SPEF names a folder of per-corner files, such as sign-off's parasitics (SS.spef and FF.spef); by default the
# extraction of the route stage serves both corners.
set spef_dir [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : [file dirname $::env(FLOW_IN)]}]
foreach {corner process} {slow SS fast FF} {
    set candidates [glob -nocomplain $spef_dir/$process.spef $spef_dir/*.$corner.spef $spef_dir/detail_route.spef]
    if {![llength $candidates]} {
        error "eco: no $corner parasitics in $spef_dir"
    }
    read_spef -corner $corner [lindex $candidates 0]
}
timing_summary before

# The flow's margins are the aim here too, so an end that meets timing by less than its margin is repaired as well.
set setup_missed [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast]) < $SETUP_SLACK_MARGIN}]
set hold_missed [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $HOLD_SLACK_MARGIN}]
if {!$setup_missed && !$hold_missed} {

    puts "eco: setup and hold meet their margins at both corners, so the routed layout is kept as it is"

} else {

    # cells as routed
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    if {$setup_missed} {
        repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
    }
    if {$hold_missed} {
        repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
    }

    # Only new and resized cells may move while they are legalized, so the rest of the routing holds.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco: [llength $changed] cells new or resized"

    # Every net on a changed cell is routed again.
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $stage_dir/drc.rpt -verbose 1
    # Each threshold voltage has its own implant, so the gaps are filled with cells of all three.
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
        FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    check_supplies
}

# A layout with router violations is kept aside and stops the flow.
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $stage_dir/drc.rpt]]]]
}
if {$violations} {
    write_db $stage_dir/eco_faults.odb
    error "eco: detailed route left $violations violations (drc.rpt)"
}
save_stage eco

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $stage_dir/eco.spef
read_spef $stage_dir/eco.spef
timing_summary after
