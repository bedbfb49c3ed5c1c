source [file dirname [info script]]/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# libraries
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] end]
        }
        read_liberty -corner $corner [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
    }
    foreach macro $ADDITIONAL_MACROS {
        read_liberty -corner $corner $PLATFORM_DIR/lib/NLDM/$macro.lib
    }
}

# design
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
    read_db $::env(FLOW_IN)
} else {
    read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $ADDITIONAL_MACROS {
        read_lef $PLATFORM_DIR/lef/$macro.lef
    }
    read_verilog $::env(FLOW_IN)
    link_design $DESIGN_NAME
}

if {![info exists read_constraints] || $read_constraints} {
    read_sdc $::env(FLOW_SDC)
}
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]
set stage_dir $::env(FLOW_OUT)
file mkdir $stage_dir

# The repairs take the core port budgets less the margin that PORT_AIM keeps for the chip's wires. The sign-off and the
# hand-off views read the budgets as they stand.
proc aim_port_margins {} {
    global PORT_AIM
    set outside [at_mean_arrival core_clk]
    foreach {ports direction budget setup hold} $PORT_AIM {
        set_${direction}_delay {*}$outside -max [expr {$budget + $setup}] [get_ports $ports]
        set_${direction}_delay {*}$outside -min [expr {-$hold}] [get_ports $ports]
    }
}

# spare cells
# Repair may remove cells that drive nothing, and the spare flops are not held, so each stage must end with every
# spare that it started with.
proc spare_names {} {
    lsort [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] spare_*]
}
set spares_expected [spare_names]

proc save_stage {name} {
    global stage_dir spares_expected
    set present [spare_names]
    set lost [lmap spare $spares_expected { if {$spare in $present} continue else { set spare } }]
    if {[llength $lost]} {
        error "[llength $lost] spare cells removed, first [lrange $lost 0 4]"
    }
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}

# The net on the block's side of a port's boundary buffer.
proc inner_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[string match pin_buffer_* [$buffer getName]]} {
            return [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
        }
    }
    error "port $port has no boundary buffer"
}

# Until the cells are legalized their rails do not meet the grid, so only their connections are checked then.
proc check_supplies {{with_grid 1}} {
    if {$with_grid} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
    }
}
