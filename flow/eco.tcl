# Catboat-RTMR timing ECO

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(RTMR_OUT)
set report_dir $out_dir/reports
set scratch_dir $::env(BACKEND_SCRATCH)
file mkdir $report_dir $scratch_dir
set_thread_count $::env(BACKEND_THREADS)
set mode $::env(ECO_MODE)

switch $mode {
    func {
        set input_file $out_dir/8_route.odb
        set sdc_file $::env(SDC_FILE)
    }
    shift {
        set input_file $out_dir/8_1_eco_func.odb
        set sdc_file $::env(FLOW_SHIFT_SDC_FILE)
    }
    default { error "eco: unknown mode $mode" }
}
set output_file $out_dir/8_1_eco_$mode.odb
set spef_file $scratch_dir/eco_$mode.spef
set repaired_file $scratch_dir/eco_${mode}_repaired.odb
set reroute_file $scratch_dir/eco_${mode}_reroute.txt

# Route the repaired database in detail, in a session of its own
# The make recipe repeats this step when the router stops on a pin without
# an access point (DRT-1231), with that pin's cell added to reroute_file.
if {$::env(ECO_STEP) eq "route"} {
    read_db $repaired_file
    set block [ord::get_db_block]
    set start [clock seconds]

    # Take the wires off every net of the listed cells
    set rewired 0
    if {[file exists $reroute_file]} {
        set names [open $reroute_file]
        foreach name [split [read $names] "\n"] {
            set name [string trim $name]
            if {$name eq ""} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no cell $name to reroute"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr rewired
                }
            }
        }
        close $names
    }
    puts "eco: $mode removed the wires of $rewired more nets on cells listed for rerouting"

    detailed_route -output_drc $report_dir/eco_${mode}_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 0
    puts "eco: $mode detailed route took [expr {[clock seconds] - $start}] s"
    set violations 0
    if {[file exists $report_dir/eco_${mode}_drc.rpt]} {
        set report [open $report_dir/eco_${mode}_drc.rpt]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type*" [string trim $line]]} {
                incr violations
            }
        }
        close $report
    }
    puts "eco: $mode $violations router violations"
    if {$violations > 0} {
        error "eco: $mode detailed route left $violations violations"
    }
    write_db $output_file
    puts "eco: $mode wrote $output_file, to be timed on extracted wires by sign-off"
    exit
}

read_db $input_file

# Extract the routed wires in a session of their own
# extract_parasitics drops the router's patches from the database in memory,
# so the session that writes the database never extracts.
if {$::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
    puts "eco: $mode wrote $spef_file"
    exit
}

source $flow_dir/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $::mode $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# Annotate the routed wires
# One extraction serves both corners, because the platform has one rule set.
foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
}

# Read the constraints on the annotated wires
# The port budgets pick their reference register from the clock arrivals
# when the SDC is read, so without the wires they pick a register that is
# not at the mean once the wires are in.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_slack routed

# Decide whether anything needs repair
# A miss is repaired to the margins of the earlier stages. A hold slack
# that is met but under ECO_HOLD_FLOOR_PS (0 by default) is raised to the
# floor only, because a wider repair touches the tight port paths, and
# their rerouted wires cost setup that the estimate does not show.
set hold_floor $::env(ECO_HOLD_FLOOR_PS)
set setup_miss 0
set hold_miss 0
set hold_low 0
foreach corner {slow fast} {
    if {$mode eq "func" && [worst_slack -max -corner $corner] < 0} {
        set setup_miss 1
    }
    set hold [worst_slack -min -corner $corner]
    if {$hold < 0} {
        set hold_miss 1
    } elseif {$hold < $hold_floor} {
        set hold_low 1
    }
}
set failing [expr {$setup_miss || $hold_miss || $hold_low}]
set hold_margin [expr {$setup_miss || $hold_miss ? $::env(HOLD_MARGIN_PS) : $hold_floor}]

if {$failing} {
    # Note each cell's master and place before the repair
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Note the endpoints under the hold floor on the extracted wires
    set floor_pins {}
    if {$hold_floor > 0} {
        foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor \
                              -group_path_count 100000 -endpoint_path_count 1] {
            lappend floor_pins [get_full_name [$path_end pin]]
        }
    }
    puts "eco: $mode [llength $floor_pins] endpoints under the hold floor of $hold_floor ps at fast"

    # Repair on the extracted wires
    set start [clock seconds]
    global_route -start_incremental
    if {$mode eq "func"} {
        if {$setup_miss || $hold_miss} {
            repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(SETUP_PASSES)
        }
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
    } else {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -allow_setup_violations
    }

    # Buffer each floor endpoint whose path gained no cell
    # The repair can leave a path's nets on estimated parasitics in place of
    # the extracted ones, with more load, so the path reads as repaired with
    # no new cell on it. Such an endpoint keeps its extracted slack and gets
    # one buffer in front of its pin.
    set patched 0
    foreach pin_name $floor_pins {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            puts "eco: $mode left port $pin_name to the repair"
            continue
        }
        set path_end [find_timing_paths -path_delay min -corner fast -to $pin]
        set fresh 0
        foreach path_pin [[$path_end path] pins] {
            set cell [sta::sta_to_db_inst [$path_pin instance]]
            if {$cell ne "NULL" && ![dict exists $before [$cell getName]]} {
                set fresh 1
            }
        }
        if {!$fresh} {
            insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
                -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
            incr patched
            puts "eco: $mode buffered $pin_name, whose path gained no cell in the repair"
        }
    }
    puts "eco: $mode $patched floor endpoints buffered by hand"
    detailed_placement
    check_placement -verbose

    # Take the wires off every net whose pins were added, resized or moved
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set rewired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts "eco: $mode [dict size $touched] nets touched, $rewired wires removed"
    global_route -end_incremental -congestion_report_file $report_dir/eco_${mode}_congestion.rpt
    puts "eco: $mode repair took [expr {[clock seconds] - $start}] s"
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $report_dir/eco_${mode}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/eco_${mode}_hold.rpt

    # Leave the touched nets to the route step
    write_db $repaired_file
    puts "eco: $mode wrote $repaired_file for detailed routing"
} else {
    puts "eco: $mode nothing to repair"
    file copy -force $input_file $output_file
    puts "eco: $mode copied $input_file to $output_file"
}
