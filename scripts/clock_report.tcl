source [file dirname [info script]]/../flow/open.tcl

set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW_PS)] ? $::env(CLOCK_MAX_SKEW_PS) : 80.0}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION_PS)] ? $::env(CLOCK_MAX_INSERTION_PS) : 350.0}]
set clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}

# parasitics
foreach corner {slow fast} {
    set variable SPEF_[string toupper $corner]
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "clock_report: no $corner parasitics (set $variable to the routed SPEF)"
    }
    read_spef -corner $corner $::env($variable)
}
set_propagated_clock [all_clocks]

# The derates are timing margin, not part of the tree, so latencies are read without them. Macro clock pins are sinks
# of the register tree and count like any register.
unset_timing_derate

# register sinks
set found {}
foreach corner {slow fast} {
    with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
    set clock ""
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
        } elseif {$edge ne "rise"} {
        } elseif {[regexp {^\s+(-?[\d.]+) network latency (\S+)$} $line -> value pin]} {
            dict set found $corner $clock late [list $value $pin]
        } elseif {[regexp {^\s*(-?[\d.]+)\s\s+network latency (\S+)$} $line -> value pin]} {
            dict set found $corner $clock early [list $value $pin]
        }
    }
}

# macro sinks
# The latency report leaves out some macro clock pins, so each is read from its own arrival.
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        incr macro_pins
        set name [get_full_name $pin]
        foreach corner {slow fast} {
            with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
            if {![regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
                error "clock_report: no rising clock arrival at $name"
            }
            if {![dict exists $found $corner $clock early] || $early < [lindex [dict get $found $corner $clock early] 0]} {
                dict set found $corner $clock early [list $early $name]
            }
            if {![dict exists $found $corner $clock late] || $late > [lindex [dict get $found $corner $clock late] 0]} {
                dict set found $corner $clock late [list $late $name]
            }
        }
    }
}
if {!$macro_pins} {
    error "clock_report: no macro clock pin found"
}

# mean insertion
# A chip balances its own tree to the mean arrival at the block's sinks, registers and macro pins alike, gated or not.
set mean {}
foreach clock $clocks {
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        error "clock_report: no sink of $clock"
    }
    foreach corner {slow fast} {
        set total 0.0
        foreach pin $pins {
            with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
            if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
                error "clock_report: no rising arrival of $clock at [get_full_name $pin]"
            }
            set total [expr {$total + $late}]
        }
        dict set mean $corner $clock [list [expr {$total / [llength $pins]}] [llength $pins]]
    }
}

# Each reference, a clock, a corner and a mean insertion in ps, must be met within the tolerance.
set mean_references [expr {[info exists ::env(CLOCK_MEAN_REFERENCE)] ? $::env(CLOCK_MEAN_REFERENCE) : {}}]
set mean_tolerance [expr {[info exists ::env(CLOCK_MEAN_TOLERANCE_PS)] ? $::env(CLOCK_MEAN_TOLERANCE_PS) : 10.0}]

set failed 0
set table [open $stage_dir/clock_report.txt w]
proc row {line} {
    global table
    puts $line
    puts $table $line
}
row "clock_report: $macro_pins macro clock pins counted with the registers"
row [format "%-9s %-5s %9s %9s %9s  %-6s %s" clock corner "min (ps)" "max (ps)" "skew (ps)" status "earliest and latest sinks"]
foreach clock $clocks {
    foreach corner {slow fast} {
        if {![dict exists $found $corner $clock early] || ![dict exists $found $corner $clock late]} {
            row [format "%-9s %-5s %9s %9s %9s  %-6s" $clock $corner - - - MISSING]
            incr failed
            continue
        }
        lassign [dict get $found $corner $clock early] early early_pin
        lassign [dict get $found $corner $clock late] late late_pin
        set skew [expr {$late - $early}]
        set status ok
        if {$skew > $max_skew || $late > $max_insertion} {
            set status FAIL
            incr failed
        }
        row [format "%-9s %-5s %9.1f %9.1f %9.1f  %-6s %s, %s" $clock $corner $early $late $skew $status $early_pin $late_pin]
    }
}
row [format "bounds: skew %.1f ps, insertion %.1f ps" $max_skew $max_insertion]

row [format "%-9s %-5s %9s %7s %11s  %s" clock corner "mean (ps)" sinks "reference" status]
foreach clock $clocks {
    foreach corner {slow fast} {
        lassign [dict get $mean $corner $clock] value count
        set reference -
        set status -
        foreach {ref_clock ref_corner ref_value} $mean_references {
            if {$ref_clock ne $clock || $ref_corner ne $corner} continue
            set reference [format %.1f $ref_value]
            set status ok
            if {abs($value - $ref_value) > $mean_tolerance} {
                set status FAIL
                incr failed
            }
        }
        row [format "%-9s %-5s %9.1f %7d %11s  %s" $clock $corner $value $count $reference $status]
    }
}
if {[llength $mean_references]} {
    row [format "bound: mean insertion within %.1f ps of its reference" $mean_tolerance]
}

if {$failed} {
    row "clock_report: $failed rows miss a bound or are missing"
    close $table
    exit 1
}
row "clock_report: every domain within its bounds"
close $table
