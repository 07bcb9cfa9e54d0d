`verilator_config

// Kit cell models are linted by their owners
lint_off -file "*asap7sc7p5t_*"

// Only the core domain takes its synchronizer's next-stage output, for the
// clock gate reset copies
lint_off -rule PINCONNECTEMPTY -file "*rtl/rtmr.sv" -match "*'rst_next'*"

// Only the core domain takes its synchronizer's hold output, for the AXI slave
lint_off -rule PINCONNECTEMPTY -file "*rtl/rtmr.sv" -match "*'rst_hold'*"
