source [file dirname [info script]]/open.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers, and hold repair then
# pays for the difference at every macro input. Their clock pins are taken off here and hung on the register tree after.
# A pin behind its own clock gate stays: the gate is a sink of the register tree, so the macro is balanced through it.
set macro_clocks {}
set gated_macro_clocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            incr gated_macro_clocks
            continue
        }
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree, $gated_macro_clocks behind clock gates"

# trees
# Clock wires are estimated on M5, where the trunk runs, instead of the platform's far more resistive average.
set_wire_rc -clock -layer M5
# Clusters of 32 sinks keep the leaf buffers large. Left to itself, the builder cut the core tree into clusters of 17
# to 28 sinks, sized most leaves down to BUFx6f and added 15 ps to the mean insertion.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 40 -sink_clustering_size 32 \
    -apply_ndr root_only

# macro clock pins onto the register tree
# A macro clock pin loads a net as much as 40 registers do, so each pin gets a buffer of its own beside it, driven from
# the net that feeds the nearest leaf buffer of its clock. The macro is then clocked at the leaf level like the registers.
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf* [$inst getName]]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend nets [$term getNet]
                    }
                }
            } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set driver [[$net getFirstOutput] getInst]
                dict set leaves [$driver getName] $driver
            }
        }
    }
    return [dict values $leaves]
}

foreach entry $macro_clocks {
    lassign $entry iterm root_name
    if {![info exists leaves($root_name)]} {
        set leaves($root_name) [leaf_buffers [$block findNet $root_name]]
        if {![llength $leaves($root_name)]} {
            error "clock net $root_name has no leaf buffers"
        }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves($root_name) {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    $iterm connect $feed
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "cts: %-36s fed from %-28s beside %s" [get_full_name $pin] [$feed getName] [$best getName]]
}

# port budgets and repair
# The port delays count from the mean clock arrival at the registers, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
aim_port_margins

estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

global_connect
check_supplies

# reports
estimate_parasitics -placement
report_cts -out_file $stage_dir/cts.txt
report_clock_latency -digits 1 > $stage_dir/clock_latency.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

set summary [open $stage_dir/timing.txt w]
foreach corner {slow fast} {
    puts $summary [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $summary [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
    puts $summary [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
close $summary
puts [read [open $stage_dir/timing.txt]]

save_stage cts
