source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(TIMING_CORNER)
set process [dict get {slow SS fast FF} $corner]

# libraries of one corner
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] end]
    }
    read_liberty [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
}
foreach macro $ADDITIONAL_MACROS {
    read_liberty $PLATFORM_DIR/lib/NLDM/$macro.lib
}
if {[info exists ::env(TIMING_MODEL)]} {
    read_liberty $::env(TIMING_MODEL)
}

# design
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
}

# An integrated clock gate whose test enable is held at 1 passes no rising edge in this timer, which leaves its
# registers untimed in shift. The test enable is held at 0 at the gate instead, with the enable left free, which
# passes the clock by the same arc. It is held before the SDC is read, so that the project SDC's mean clock arrival
# in shift counts the gated registers, as the router's timer does when it writes the hand-off SDC.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
}

# The project SDC measures its port budgets on the built tree and leaves the clocks to the flow. The hand-off SDC is
# read with nothing added.
if {[info exists ::env(TIMING_PROJECT_SDC)]} {
    set ::clock_tree_built 1
    read_sdc $::env(TIMING_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(TIMING_SDC)
}

set figures {}
proc figure {kind check name value} {
    global figures
    lappend figures [join [list $kind $check $name $value] \t]
}

proc slack_text {value} {
    if {[string is double -strict $value] && abs($value) < 1e29} {
        return [format %.3f $value]
    }
    return none
}

# the clocks at both ends of the worst path through a port, which set its band in the model check
proc port_clocks {port direction check} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set names {}
    foreach end [find_timing_paths $side $port -path_delay $delay] {
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $end $property]
            if {$clock ni {"" NULL} && [get_name $clock] ni $names} {
                lappend names [get_name $clock]
            }
        }
    }
    if {$names eq ""} {
        return none
    }
    return [join [lsort $names] ,]
}

foreach clock [all_clocks] {
    figure period - [get_name $clock] [format %.3f [get_property $clock period]]
}

figure worst setup all [slack_text [worst_slack -max]]
figure worst hold all [slack_text [worst_slack -min]]

# ports, and port groups: name, direction, ports
# A port's slack is that of the worst path that starts or ends at it. A port held by case analysis has no path, though
# the timer still gives it a slack, so it is written as none.
set port_groups {
    lanes in {rx_data*}
    pt_in in {pt_in_data* pt_in_ctrl*}
    pt_out out {pt_out_data* pt_out_ctrl*}
    pkt_in in {pkt_ready}
    pkt_out out {pkt_data* pkt_valid pkt_sop pkt_eop pkt_empty*}
    ring_in in {ring_in* ring_in_frame}
    ring_out out {ring_out* ring_out_frame}
    resets in {core_rst_n ring_rst_n rx_rst_n*}
    test_in in {test_mode scan_en scan_in*}
    scan_out out {scan_out*}
}
foreach {name direction patterns} $port_groups {
    foreach {check property} {setup slack_max hold slack_min} {
        set worst none
        foreach port [get_ports $patterns] {
            set value none
            if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] eq "X"} {
                set value [slack_text [get_property $port $property]]
            }
            figure port $check $name:[get_full_name $port] $value
            if {[info exists ::env(TIMING_PORT_CLOCKS)] && $value ne "none"} {
                figure clock $check $name:[get_full_name $port] [port_clocks $port $direction $check]
            }
            if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
                set worst $value
            }
        }
        figure group $check $name $worst
    }
}

# endpoints
if {![info exists ::env(TIMING_NO_ENDPOINTS)]} {
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        figure endpoint setup $name [slack_text [get_property $pin slack_max]]
        figure endpoint hold $name [slack_text [get_property $pin slack_min]]
    }
}

# clock arrival at each reference pin of the SDC, early and late, at the rising edge
set source [open $::env(TIMING_SDC)]
set text [read $source]
close $source
set seen {}
foreach {match clock braced bare} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins (?:\{([^\}]*)\}|([^\s\]]+))\]} $text] {
    set name $braced$bare
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    with_output_to_variable report [list report_arrival -digits 3 [get_pins $name]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
        error "port_timing: no rising arrival of $clock at $name"
    }
    figure reference early $name $early
    figure reference late $name $late
}

set out [open $::env(TIMING_OUT) w]
puts $out [join $figures \n]
close $out
puts "port_timing: [llength $figures] figures in $::env(TIMING_OUT)"
