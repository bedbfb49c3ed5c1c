source [file dirname [info script]]/../flow/trial_top_settings.tcl

set corner $::env(TIMING_CORNER)
set process [dict get {slow SS fast FF} $corner]

# libraries of one corner, the kit's for the input drivers and the block's model
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] end]
    }
    read_liberty [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
}
read_liberty $::env(TIMING_MODEL)

# the routed top
read_verilog $::env(TIMING_NETLIST)
link_design $TOP_NAME
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
}
read_sdc $::env(TIMING_SDC)

proc slack_text {value} {
    if {[string is double -strict $value] && abs($value) < 1e29} {
        return [format %.3f $value]
    }
    return none
}

set figures {}
proc figure {args} {
    global figures
    lappend figures [join $args \t]
}
figure model $::env(TIMING_MODEL)
figure wires [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : "none"}]
figure worst setup all [slack_text [worst_slack -max]]
figure worst hold all [slack_text [worst_slack -min]]

# port groups of each instance: name, ports
# The resets end at the model's setup arcs, which stand in for the block's own bound, so their group is shown apart.
set port_groups {
    lanes {rx_data*}
    pt_in {pt_in_data* pt_in_ctrl*}
    pt_out {pt_out_data* pt_out_ctrl*}
    pkt_in {pkt_ready}
    pkt_out {pkt_data* pkt_valid pkt_sop pkt_eop pkt_empty*}
    ring_in {ring_in* ring_in_frame}
    ring_out {ring_out* ring_out_frame}
    resets {core_rst_n ring_rst_n rx_rst_n*}
    test_in {test_mode scan_en scan_in*}
    scan_out {scan_out*}
}
foreach inst $TOP_INSTANCES {
    set prefix [string range $inst 2 end]
    foreach {name patterns} $port_groups {
        set ports [get_ports [lmap pattern $patterns { string cat ${prefix}_ $pattern }]]
        if {![llength $ports]} {
            error "timing: no port of group $name on $inst"
        }
        foreach {check property} {setup slack_max hold slack_min} {
            set worst none
            foreach port $ports {
                if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] ne "X"} continue
                set value [slack_text [get_property $port $property]]
                if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
                    set worst $value
                }
            }
            figure group $check $inst:$name $worst
        }
    }
}

set out [open $::env(TIMING_OUT) w]
puts $out [join $figures \n]
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > [file rootname $::env(TIMING_OUT)].setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > [file rootname $::env(TIMING_OUT)].hold_paths.txt
puts "timing: [llength $figures] figures in $::env(TIMING_OUT)"
puts [join [lrange $figures 0 2] \n]
