# Catboat-RTMR routing

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(RTMR_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(BACKEND_THREADS)
set step $::env(ROUTE_STEP)

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "route: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

proc reroute_moved {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::report_dir/grt_congestion_incremental.rpt
}

if {$step eq "global"} {
    read_db $out_dir/6_cts.odb
    source $flow_dir/libraries.tcl
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

    # Route signals on M2 to M7 and clocks on M5 and above
    # M8 and M9 carry only the power grid.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)

    # Route globally
    set start [clock seconds]
    global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
        -congestion_report_file $report_dir/grt_congestion.rpt -verbose
    puts "route: global route took [expr {[clock seconds] - $start}] s"
    estimate_parasitics -global_routing
    report_slack "global route"

    # Repair slew and capacitance on routed wires
    set start [clock seconds]
    repair_design
    reroute_moved
    estimate_parasitics -global_routing

    # Repair setup, then hold
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(SETUP_PASSES)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
    reroute_moved
    puts "route: repair after global route took [expr {[clock seconds] - $start}] s"
    estimate_parasitics -global_routing
    report_slack repaired

    # ASAP7 has no antenna rules, so this is expected to find nothing
    check_antennas -report_file $report_dir/grt_antennas.rpt

    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/grt_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/grt_hold.rpt
    report_design_area

    # Save pictures of the layout and the congestion
    save_image -resolution 0.25 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
        $report_dir/grt_layout.png
    save_image -resolution 0.25 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
        -display_option {"Heat Maps/Routing Congestion" true} $report_dir/grt_congestion.png

    write_db $out_dir/7_grt.odb
    puts "route: wrote $out_dir/7_grt.odb"
}

if {$step eq "detailed"} {
    read_db $out_dir/7_grt.odb
    if {![grt::have_routes]} {
        error "route: $out_dir/7_grt.odb has no global routes"
    }

    # Route in detail
    set start [clock seconds]
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
        -verbose 1
    puts "route: detailed route took [expr {[clock seconds] - $start}] s"

    # Count the remaining router violations
    set violations 0
    if {[file exists $report_dir/route_drc.rpt]} {
        set report [open $report_dir/route_drc.rpt]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type*" [string trim $line]]} {
                incr violations
            }
        }
        close $report
    }
    puts "route: $violations router violations"

    write_db $out_dir/8_route.odb
    puts "route: wrote $out_dir/8_route.odb"
}
