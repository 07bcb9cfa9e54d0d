# Catboat-RTMR scan shift mode

# scan_clk on every clock port
create_clock -name scan_clk -period 10000 [get_ports {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Mode
# Shift selects SI on every flip-flop and holds every domain out of reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {rx_data* tx_ready* s_axi_* scan_in*} -filter "direction == input"]
set_input_delay {*}$scan_outside -max 941 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 941 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Functional crossings
# scan_en selects SI on every flip-flop, so the functional D paths between
# the receive and core domains carry no data in this mode. Their hold checks
# are cut, to avoid hold buffers that only the shared test clock would need.
set first_stages [get_pins gen_lane*_sync.meta*/D]
set fifo_words [get_cells gen_lane*g_entry*stored*]
set_false_path -hold -to $first_stages
set_false_path -hold -from $fifo_words -to [get_pins gen_lane*/D]
