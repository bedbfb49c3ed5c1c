set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 10000 [get_ports rx_clk$lane]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Shift holds test_mode high, so the resets come straight from their ports.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop takes its SI input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive for the whole of shift, so the test_mode bypass carries a constant and the resets
# have no timing in this mode. The scan flush bench fails if a reset is asserted while it shifts.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n rx_rst_n*}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their cells carry 10% each way in place of 5%.
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# Each budget counts from the mean clock arrival at the block's registers, looked up once for each clock.
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
    set outside($clock) [at_mean_arrival $clock]
}

# lane inputs
foreach lane {0 1 2 3} {
    set_input_delay {*}$outside(rx_clk$lane) -max 2000 [get_ports rx_data$lane*]
    set_input_delay {*}$outside(rx_clk$lane) -min 0 [get_ports rx_data$lane*]
}

# core ports
set_input_delay {*}$outside(core_clk) -max 2000 [get_ports {pt_in_data* pt_in_ctrl* pkt_ready test_mode scan_en}]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports {pt_in_data* pt_in_ctrl* pkt_ready test_mode scan_en}]
set_output_delay {*}$outside(core_clk) -max 2000 [get_ports {pt_out_data* pt_out_ctrl* pkt_data* pkt_valid pkt_sop pkt_eop pkt_empty*}]
set_output_delay {*}$outside(core_clk) -min 0 [get_ports {pt_out_data* pt_out_ctrl* pkt_data* pkt_valid pkt_sop pkt_eop pkt_empty*}]

# register ring
set_input_delay {*}$outside(ring_clk) -max 2000 [get_ports {ring_in* ring_in_frame}]
set_input_delay {*}$outside(ring_clk) -min 0 [get_ports {ring_in* ring_in_frame}]
set_output_delay {*}$outside(ring_clk) -max 2000 [get_ports {ring_out* ring_out_frame}]
set_output_delay {*}$outside(ring_clk) -min 0 [get_ports {ring_out* ring_out_frame}]

# scan chains
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
    if {$chain < 4} {
        set clock rx_clk$chain
    } elseif {$chain == 4} {
        set clock ring_clk
    } else {
        set clock core_clk
    }
    set_input_delay {*}$outside($clock) -max 2000 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$outside($clock) -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$outside($clock) -max 2000 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$outside($clock) -min 0 [get_ports scan_out\[$chain\]]
}

# lane crossings
foreach lane {0 1 2 3} {
    set write_sender [get_cells u_lane_rx$lane.write_gray_q*]
    set write_first [get_cells u_deskew.g_lane\[$lane\].g_write_gray*.u_sync_write_gray.stage1_q*]
    set read_sender [get_cells u_deskew.read_gray_q\[$lane\]*]
    set read_first [get_cells u_lane_rx$lane.g_read_gray*.u_sync_read_gray.stage1_q*]
    set flags_to_core [get_cells u_deskew.g_lane\[$lane\].u_sync_*.stage1_q*]
    set flags_to_lane [get_cells u_lane_rx$lane.u_sync_*.stage1_q*]

    # The write pointer is Gray coded and sampled by two-flop synchronizers in the core domain, so only its spread is bounded.
    set_max_delay 700 -ignore_clock_latency -from $write_sender -to $write_first
    # The first synchronizer stage samples it asynchronously, so it has no hold relation.
    set_false_path -hold -from $write_sender -to $write_first

    # The read pointer crosses back to the lane the same way.
    set_max_delay 700 -ignore_clock_latency -from $read_sender -to $read_first
    # As for the write pointer, the sampling is asynchronous.
    set_false_path -hold -from $read_sender -to $read_first

    # Ready, lock and alarm flags are single bits, each into its own two-flop synchronizer.
    set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $flags_to_core
    # Sampled asynchronously, with no hold relation.
    set_false_path -hold -from [get_clocks rx_clk$lane] -to $flags_to_core
    # The core's ready and in-use flags cross to the lane the same way.
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $flags_to_lane
    # Sampled asynchronously, with no hold relation.
    set_false_path -hold -from [get_clocks core_clk] -to $flags_to_lane
}

# register ring
# Request and acknowledge are levels behind two-flop synchronizers, and the held address, data and status are sampled only
# after the level has been seen, so every path between the two domains is bounded for skew alone.
set_max_delay 700 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The core samples the request level and the held access asynchronously, with no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Read data, status, acknowledge and core_ready return to the ring the same way, bounded for skew alone.
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring samples them asynchronously, with no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
