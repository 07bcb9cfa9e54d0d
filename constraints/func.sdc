# Catboat-RTMR functional mode

# core_clk
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk, core_clk divided by two and timed with it
# The chip delivers the two edges aligned at the pins. Both ports have the
# driving cell below, and the clock tree step loads each pin with one buffer
# of the same cell next to it, so the edges stay aligned at the pins at every
# corner. Paths between the two clocks are timed both ways, setup and hold.
create_clock -name axi_clk -period 1882.352 [get_ports axi_clk]
set_clock_uncertainty -setup 56.48 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# rx_clk0 to rx_clk3, recovered by the PHY
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 2187.5 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 65.63 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Mode
# Shift is off in this mode. Because every scan_in and scan_out is gated by
# scan_en, this also takes the scan ports out of the timing.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# West edge, receive lanes
# Capture is on the falling edge, so the budget counts from the rx_clkN edge
# at the pin and needs no mean clock arrival.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -max 875 [get_ports rx_data$lane*]
    set_input_delay -clock rx_clk$lane -min 120 [get_ports rx_data$lane*]
}

# Neighbour trees
# The PHY wrapper and the management controller capture on trees of 350 ps
# at SS, and this block's registers sit at 250 ps or more. Output hold and
# input setup at these edges therefore count from 100 ps after the block's
# own mean arrival. The offset is kept at every corner, which is pessimistic
# at FF, where both trees are shorter.
set neighbour_offset 100

# East edge, transmit lanes
set core_outside [at_mean_arrival core_clk]
set tx_outputs [get_ports {tx_data* tx_valid*}]
set_output_delay {*}$core_outside -max 376 $tx_outputs
set_output_delay {*}$core_outside -min [expr {-30 - $neighbour_offset}] $tx_outputs
set_input_delay {*}$core_outside -max [expr {424 + $neighbour_offset}] [get_ports tx_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports tx_ready*]

# North edge, management and scan ports
set axi_outside [at_mean_arrival axi_clk]
set north_inputs [get_ports {s_axi_* scan_in*} -filter "direction == input"]
set north_outputs [get_ports {s_axi_* scan_out*} -filter "direction == output"]
set_input_delay {*}$axi_outside -max [expr {941 + $neighbour_offset}] $north_inputs
set_input_delay {*}$axi_outside -min 0 $north_inputs
set_output_delay {*}$axi_outside -max 941 $north_outputs
set_output_delay {*}$axi_outside -min [expr {0 - $neighbour_offset}] $north_outputs

# Reset ports
# Every reset port is asynchronous and enters its own rtmr_reset_sync. The
# input delay on the domain clock only gives the port an arrival, so that the
# first stage is a constrained endpoint. The path keeps a bound of one
# core_clk period and no hold check.
foreach {port clock} {core_rst_n core_clk axi_rst_n axi_clk rx_rst_n0 rx_clk0 rx_rst_n1 rx_clk1 rx_rst_n2 rx_clk2 rx_rst_n3 rx_clk3} {
    set_input_delay 0 -clock $clock [get_ports $port]
    set_max_delay 941 -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# Receive FIFO crossings
# The Gray pointers, the reset and overflow flags and the FIFO words cross
# between rx_clkN and core_clk. Each path keeps a bound of one core_clk
# period, which holds the pointer bits within one cycle of each other and the
# words ahead of the pointer that releases them. Hold does not apply.
foreach lane {0 1 2 3} {
    set first_stages [get_pins gen_lane?$lane?.*_sync.meta*/D]
    set fifo_words [get_cells gen_lane?$lane?.*g_entry*stored*]
    set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stages
    set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stages
    set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
    set_false_path -hold -from [get_clocks core_clk] -to $first_stages
    set_max_delay 941 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
    set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
}
