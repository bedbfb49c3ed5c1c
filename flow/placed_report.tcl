if {![file isfile $::env(FLOW_IN)]} {
    error "placed_report: no database $::env(FLOW_IN)"
}
source [file dirname [info script]]/open.tcl

# The SDC must be the one that the caller meant, so the core period is checked against the expected one.
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(REPORT_PERIOD_PS)) > 0.01} {
    error "placed_report: core_clk is $period ps in [file tail $::env(FLOW_SDC)], where $::env(REPORT_PERIOD_PS) ps was expected"
}

set unplaced [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue else { $inst getName } }]
if {[llength $unplaced]} {
    error "placed_report: [llength $unplaced] cells not placed, first [lrange $unplaced 0 4]"
}

set gaps {}
foreach check {-unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks} {
    if {![check_setup -verbose $check]} {
        lappend gaps $check
    }
}
if {[llength $gaps]} {
    error "placed_report: check_setup found gaps: $gaps"
}

estimate_parasitics -placement

# The unit of an endpoint is the RTL instance under the top that holds it, and ports count as one unit.
proc unit_of {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
        return ports
    }
    set instance [string range $name 0 [expr {$slash - 1}]]
    set dot [string first . $instance]
    if {$dot > 0} {
        return [string range $instance 0 [expr {$dot - 1}]]
    }
    if {[string match u_* $instance]} {
        return $instance
    }
    return top
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

# the worst path to every endpoint, the worst first
# An endpoint that two clocks or a bound reach has a path in each path group, and only its worst one is kept.
proc endpoint_paths {side corner file} {
    set found [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $found]} {
        error "placed_report: no $side paths at the $corner corner"
    }
    set table [open $file w]
    puts $table [join {endpoint unit startpoint launch capture slack_ps arrival_ps required_ps start_arrival_ps} \t]
    set ends {}
    set seen {}
    set failing {}
    foreach end $found {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "placed_report: endpoint [get_full_name [get_property $end endpoint]] has slack '$slack'"
        }
        set endpoint [get_property $end endpoint]
        if {[dict exists $seen [get_full_name $endpoint]]} continue
        dict set seen [get_full_name $endpoint] 1
        lappend ends $end
        set unit [unit_of $endpoint]
        set points [get_property $end points]
        puts $table [join [list [get_full_name $endpoint] $unit [get_full_name [get_property $end startpoint]] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
            [format %.2f $slack] [format %.2f [get_property $end arrival]] [format %.2f [get_property $end required]] \
            [format %.2f [get_property [lindex $points 0] arrival]]] \t]
        if {$slack < 0} {
            dict incr failing $unit
        }
    }
    close $table
    return [list $ends $failing]
}

lassign [endpoint_paths max slow $stage_dir/setup_endpoints.tsv] setup_ends setup_failing
lassign [endpoint_paths min fast $stage_dir/hold_endpoints.tsv] hold_ends hold_failing

# summary
set summary [open $stage_dir/summary.txt w]
puts $summary "sdc\t$::env(FLOW_SDC)"
puts $summary "database\t$::env(FLOW_IN)"
puts $summary [format "core_period_ps\t%.1f" $period]
puts $summary [format "setup_wns_ps\t%.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps\t%.1f" [total_negative_slack -max -corner slow]]
puts $summary "setup_endpoints\t[llength $setup_ends]"
puts $summary "setup_failing\t[tcl::mathop::+ 0 {*}[dict values $setup_failing]]"
puts $summary [format "hold_wns_ps\t%.1f" [worst_slack -min -corner fast]]
puts $summary [format "hold_tns_ps\t%.1f" [total_negative_slack -min -corner fast]]
puts $summary "hold_endpoints\t[llength $hold_ends]"
puts $summary "hold_failing\t[tcl::mathop::+ 0 {*}[dict values $hold_failing]]"
close $summary

# failing endpoints by unit
set units [open $stage_dir/units.txt w]
puts $units [join {unit setup_failing hold_failing} \t]
foreach unit [lsort -unique [concat [dict keys $setup_failing] [dict keys $hold_failing]]] {
    puts $units [join [list $unit [expr {[dict exists $setup_failing $unit] ? [dict get $setup_failing $unit] : 0}] \
        [expr {[dict exists $hold_failing $unit] ? [dict get $hold_failing $unit] : 0}]] \t]
}
close $units

# worst paths
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
set worst [open $stage_dir/worst_paths.txt w]
puts $worst [join {slack_ps startpoint endpoint launch capture} \t]
foreach end [lrange $setup_ends 0 19] {
    puts $worst [join [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [clock_name [get_property $end startpoint_clock]] \
        [clock_name [get_property $end endpoint_clock]]] \t]
}
close $worst

foreach file {summary.txt units.txt worst_paths.txt} {
    puts "== $file"
    puts [read [open $stage_dir/$file]]
}
