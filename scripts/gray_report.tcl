source [file dirname [info script]]/../flow/open.tcl

set max_skew [expr {[info exists ::env(GRAY_MAX_SKEW_PS)] ? $::env(GRAY_MAX_SKEW_PS) : 120.0}]
set max_delay [expr {[info exists ::env(GRAY_MAX_DELAY_PS)] ? $::env(GRAY_MAX_DELAY_PS) : 700.0}]
set width 7

# parasitics
foreach corner {slow fast} {
    set variable SPEF_[string toupper $corner]
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "gray_report: no $corner parasitics (set $variable to the routed SPEF)"
    }
    read_spef -corner $corner $::env($variable)
}

set_propagated_clock [all_clocks]

# buses: name, launching clock, sending register and first synchronizer stage of each bit
set buses {}
foreach lane {0 1 2 3} {
    dict set buses "lane $lane write" [list rx_clk$lane "u_lane_rx$lane.write_gray_q\[%d\]*" \
        "u_deskew.g_lane\[$lane\].g_write_gray\[%d\].u_sync_write_gray.stage1_q*"]
    dict set buses "lane $lane read" [list core_clk "u_deskew.read_gray_q\[$lane\]\[%d\]*" \
        "u_lane_rx$lane.g_read_gray\[%d\].u_sync_read_gray.stage1_q*"]
}

proc single_pin {pattern pin} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} {
        return ""
    }
    return [get_pins -quiet [get_full_name $cells]/$pin]
}

set failed 0
set summary {}
set table [open $stage_dir/gray_report.txt w]
proc row {line} {
    global table
    puts $line
    puts $table $line
}
row [format "%-13s %-5s %3s  %10s  %11s  %11s" bus corner bit "delay (ps)" "early (ps)" "late (ps)"]
dict for {bus patterns} $buses {
    lassign $patterns clock sender_pattern capture_pattern
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set clock_pin [single_pin [format $sender_pattern $bit] CLK]
        set data_pin [single_pin [format $capture_pattern $bit] D]
        if {$clock_pin eq "" || $data_pin eq ""} {
            row [format "%-13s %-5s %3d  bit not found: %s to %s" $bus - $bit [format $sender_pattern $bit] \
                [format $capture_pattern $bit]]
            incr failed
            continue
        }
        lappend bits [list $bit $clock_pin $data_pin]
    }
    if {[llength $bits] != $width} {
        foreach corner {slow fast} {
            dict set summary "$bus $corner" [list $bus $corner [llength $bits] - - MISSING]
        }
        continue
    }
    foreach corner {slow fast} {
        set worst_delay 0.0
        set early_all ""
        set late_all ""
        foreach entry $bits {
            lassign $entry bit clock_pin data_pin

            # The datapath delay is the arrival of the max-delay check, which ignores the clock latency.
            set ends [find_timing_paths -path_delay max -from $clock_pin -to $data_pin -corner $corner]
            if {![llength $ends]} {
                error "gray_report: $bus bit $bit has no timed path at the $corner corner"
            }
            set delay [get_property [lindex $ends 0] arrival]

            # Arrivals at the first stage count from the launching edge, with the latency of the sending register.
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $data_pin}
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
                error "gray_report: $bus bit $bit has no arrival from $clock at the $corner corner"
            }
            set early [tcl::mathfunc::min {*}[lsearch -all -inline -not [list $rise_early $fall_early] ---]]
            set late [tcl::mathfunc::max {*}[lsearch -all -inline -not [list $rise_late $fall_late] ---]]
            row [format "%-13s %-5s %3d  %10.1f  %11.1f  %11.1f" $bus $corner $bit $delay $early $late]

            set worst_delay [expr {max($worst_delay, $delay)}]
            set early_all [expr {$early_all eq "" ? $early : min($early_all, $early)}]
            set late_all [expr {$late_all eq "" ? $late : max($late_all, $late)}]
        }
        set skew [expr {$late_all - $early_all}]
        set status ok
        if {$skew > $max_skew || $worst_delay >= $max_delay} {
            set status FAIL
            incr failed
        }
        dict set summary "$bus $corner" [list $bus $corner $width [format %.1f $worst_delay] [format %.1f $skew] $status]
    }
}

row ""
row [format "%-13s %-5s %5s  %14s  %9s  %s" bus corner bits "max delay (ps)" "skew (ps)" status]
foreach row [dict values $summary] {
    lassign $row bus corner bits delay skew status
    if {$status eq "MISSING"} {
        incr failed
    }
    row [format "%-13s %-5s %5s  %14s  %9s  %s" $bus $corner $bits $delay $skew $status]
}
row [format "bounds: skew %.1f ps, datapath delay under %.1f ps" $max_skew $max_delay]

if {$failed} {
    row "gray_report: $failed misses"
    close $table
    exit 1
}
row "gray_report: all [dict size $buses] buses within their bounds at both corners"
close $table
