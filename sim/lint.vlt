`verilator_config

// Kit cell models are linted by their owners
lint_off -file "*asap7sc7p5t_*"
