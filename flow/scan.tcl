set step $::env(FLOW_STEP)

# The constraints name flops that the swap makes anew, so they are read once it is done.
set read_constraints [expr {$step ne "swap"}]
source [file dirname [info script]]/open.tcl
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port that reaches a register, through buffers, inverters and clock gates.
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input ""
        foreach name {CLK A} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && $iterm ne ""} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            error "clock net [$net getName] is driven by [$inst getName], which passes no clock"
        }
        set net [$input getNet]
    }
}

if {$step eq "swap"} {

    # swap
    # Every plain flop has a scan twin of the same size and threshold with the same D, CLK and QN pins. The twin has two
    # pins more, which swapMaster refuses, so each flop is made anew under its own name.
    set scan_enable [inner_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    set plain [lmap inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { $inst getName } else continue }]
    puts "scan: $swapped flops swapped, [llength $plain] left without a scan twin"

    # clock gate test enables
    # Synthesis ties the test enable of each gate that it infers low, which would stop the gate's registers in shift.
    # Every gate takes scan_en instead, and a tie cell left without a load goes.
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq $scan_enable} continue
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr moved
        if {$net eq "NULL"} continue
        set left [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set driver [driver_of $net]
        if {![llength $left] && [llength [$net getBTerms]] == 0 && $driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    puts "scan: $moved clock gates moved onto scan_en"
    global_connect
    read_sdc $::env(FLOW_SDC)
    save_stage scan_swap

} elseif {$step eq "stitch"} {

    # chain members by domain
    # A synchronizer's two stages stay next to each other in a chain, so the first stage feeds only the second and no
    # chain ends on it.
    set domains {}
    set gated {}
    set gated_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[string match *stage2_q* $name]} continue
        set members [list $inst]
        if {[string match *stage1_q* $name]} {
            set partner [$block findInst [string map {stage1_q stage2_q} $name]]
            if {$partner eq "NULL" || ![string match SDF* [[$partner getMaster] getName]]} {
                error "synchronizer stage $name has no scan second stage"
            }
            lappend members $partner
        }
        set clock_net [[$inst findITerm CLK] getNet]
        set clock [clock_source $clock_net]
        lassign [$inst getLocation] x y
        set gate [lmap iterm [$clock_net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { $iterm getInst } else continue }]
        if {[llength $gate] == 1 && [string match ICG* [[[lindex $gate 0] getMaster] getName]]} {
            dict lappend gated [$clock_net getName] [list $x $y $members]
            dict set gated_clock [$clock_net getName] $clock
        } else {
            dict lappend domains $clock [list $x $y $members]
        }
    }

    # The registers behind one clock gate follow each other in a chain, placed as one unit at their centroid, so that
    # few shift paths cross between branches of the tree that skew apart and need hold buffers.
    dict for {net units} $gated {
        set units [lsort -real -index 1 $units]
        set members [concat {*}[lmap unit $units { lindex $unit 2 }]]
        set x [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 0 }]] / [llength $units]}]
        set y [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 1 }]] / [llength $units]}]
        dict lappend domains [dict get $gated_clock $net] [list $x $y $members]
    }

    # chains per domain, as in the port table
    set chain_domains {0 rx_clk0 1 rx_clk1 2 rx_clk2 3 rx_clk3 4 ring_clk}
    for {set chain 5} {$chain < 20} {incr chain} {
        dict set chain_domains $chain core_clk
    }
    if {[lsort [dict keys $domains]] ne [lsort -unique [dict values $chain_domains]]} {
        error "scan flops are clocked by [dict keys $domains], not by the chains' clocks"
    }

    set report [open $stage_dir/chains.txt w]
    dict for {clock units} $domains {
        set chains [lsort -integer [dict keys [dict filter $chain_domains value $clock]]]
        set count [llength $chains]

        # Units are cut into strips of equal count, one strip a chain, and each strip is walked out along one half and
        # back along the other, so the chain starts and ends at the edge where its ports are: the south edge for the
        # core and ring chains, in vertical strips, and the west edge for a lane, along its own rows.
        set across [expr {$clock in {core_clk ring_clk} ? 0 : 1}]
        set along [expr {1 - $across}]
        set units [lsort -real -index $across $units]
        set flops [llength [concat {*}[lmap unit $units { lindex $unit 2 }]]]
        set per_chain [expr {int(ceil(double($flops) / $count))}]
        foreach chain $chains {
            set strip {}
            set taken 0
            while {[llength $units] && ($taken < $per_chain || $chain == [lindex $chains end])} {
                set unit [lindex $units 0]
                set units [lrange $units 1 end]
                lappend strip $unit
                incr taken [llength [lindex $unit 2]]
            }
            set half [expr {[llength $strip] / 2}]
            set outward [lsort -real -index $along [lrange $strip 0 [expr {$half - 1}]]]
            set back [lsort -real -decreasing -index $along [lrange $strip $half end]]
            set order [concat $outward $back]

            set previous [inner_net "scan_in\[$chain\]"]
            set length 0
            set first ""
            foreach unit $order {
                foreach member [lindex $unit 2] {
                    [$member findITerm SI] connect $previous
                    set previous [[$member findITerm QN] getNet]
                    if {$first eq ""} {
                        set first [$member getName]
                    }
                    set last [$member getName]
                    incr length
                }
            }
            if {$length > $SCAN_MAX_CHAIN_LENGTH} {
                error "chain $chain holds $length flops, over $SCAN_MAX_CHAIN_LENGTH"
            }

            # The boundary buffer of the port takes the last flop in place of the RTL's tie-off.
            set buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
            $buffer setDoNotTouch 0
            [$buffer findITerm A] connect $previous
            $buffer setDoNotTouch 1
            puts $report "$chain $clock $length $first $last"
        }
    }
    close $report
    puts [read [open $stage_dir/chains.txt]]

    # buffers and tie-offs that drove the scan outputs
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![llength [$output getBTerms]] && [llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
        }
    }

    save_stage scan_stitch

} else {
    error "scan.tcl: FLOW_STEP must be swap or stitch"
}
