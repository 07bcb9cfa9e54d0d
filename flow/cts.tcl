# Catboat-RTMR clock trees

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(RTMR_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(BACKEND_THREADS)
set step $::env(CTS_STEP)

switch $step {
    tree { read_db $out_dir/5_place.odb }
    shift { read_db $out_dir/6_1_tree.odb }
    repair { read_db $out_dir/6_2_shift.odb }
    default { error "cts: unknown step $step" }
}
source $flow_dir/libraries.tcl
source $flow_dir/clock_gates.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
# The platform estimates clock wires at 51 ohm/um, nearer M2 than the M5 that
# the trees are routed on. Estimate them on M5, or the trees come out slower
# than they will be once routed.
set_wire_rc -clock -layer $::env(CTS_MIN_LAYER)

set clocks {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set hold_margin $::env(HOLD_MARGIN_PS)

# Mean, least and greatest latency of each clock at one corner, in ps
# Register pins and register file pins are kept apart. A stride above one
# samples the registers, which is enough for a mean and far quicker.
proc clock_figures {corner {stride 1}} {
    sta::worst_slack_cmd max
    set macros [::clock_arrival::macros]
    set samples [dict create]
    set index 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[incr index] % $stride || [[[$pin instance] cell] name] in $macros} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
            if {[dict exists $corners $corner]} {
                dict lappend samples $clock [expr {[dict get $corners $corner] * 1e12}]
            }
        }
    }
    set figures [dict create]
    dict for {clock times} $samples {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set figures $clock [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] {}]
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            if {[dict exists $figures $clock] && [dict exists $corners $corner]} {
                set entry [dict get $figures $clock]
                lset entry 3 [concat [lindex $entry 3] [expr {[dict get $corners $corner] * 1e12}]]
                dict set figures $clock $entry
            }
        }
    }
    return $figures
}

proc report_clocks {label} {
    foreach corner {slow fast} {
        dict for {clock entry} [clock_figures $corner] {
            lassign $entry mean least most srams
            set line [format "cts: %s %s %-8s insertion %.1f ps, register skew %.1f ps" \
                $label $corner $clock $mean [expr {$most - $least}]]
            if {[llength $srams]} {
                set all_least [tcl::mathfunc::min $least {*}$srams]
                set all_most [tcl::mathfunc::max $most {*}$srams]
                append line [format ", all sinks %.1f ps, register files %.1f to %.1f ps" \
                    [expr {$all_most - $all_least}] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
            }
            puts $line
        }
    }
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "cts: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

proc count_cells {pattern} {
    set count 0
    set area 0.0
    set dbu [[ord::get_db_block] getDefUnits]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            incr count
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return [list $count $area]
}

proc standard_cell_area {} {
    set area 0.0
    set dbu [[ord::get_db_block] getDefUnits]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

# Nets from a clock net up to the root buffer's output, through buffers only
# The port net is left out. The walk stops at a clock gate, so the last net
# of a gated branch is the gate's output.
proc source_nets {net} {
    set nets {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        lappend nets $net
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [$input getNet]
    }
    return $nets
}

# Whether a clock net lies behind a clock gate
proc is_gated {net} {
    set top [lindex [source_nets $net] end]
    if {$top eq ""} {
        return 0
    }
    return [string match ICG* [[[[$top getFirstOutput] getInst] getMaster] getName]]
}

# SS arrival at the driver of a clock net, in ps
proc driver_arrival {net clock} {
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow] * 1e12}]
}

# Remove buffers left without a load, up the tree
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# SS arrival at one register clock pin, in ps, keyed by clock
proc pin_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        return {}
    }
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        if {[dict exists $corners slow]} {
            dict set found $clock [expr {[dict get $corners slow] * 1e12}]
        }
    }
    return $found
}

# Mean SS arrival of each gate's registers and of each clock's ungated registers
# Returns {clock mean} for the ungated registers, sampled with the stride, and
# {gate {clock mean count clock_pin_arrival lead}} for the gates. A gate that
# drives a register file is measured at the macro's clock pin, and its lead is
# the 10 ps by which the register file should come ahead of the registers.
proc gate_figures {gates {stride 3}} {
    sta::worst_slack_cmd max
    set macros [::clock_arrival::macros]
    set gated [dict create]
    set groups [dict create]
    foreach gate $gates {
        set sums [dict create]
        set lead 0.0
        foreach iterm [gate_sinks $gate] {
            set inst [$iterm getInst]
            dict set gated [$inst getName] 1
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[[$inst getMaster] isBlock]} {
                set lead 10.0
                dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                    if {[dict exists $corners slow]} {
                        dict lappend sums $clock [expr {[dict get $corners slow] * 1e12}]
                    }
                }
                continue
            }
            dict for {clock time} [pin_arrivals $pin] {
                dict lappend sums $clock $time
            }
        }
        set clock_pin [get_pins [$gate getName]/CLK]
        dict for {clock times} $sums {
            set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] $clock slow] * 1e12}]
            dict set groups $gate [list $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] $arrival $lead]
        }
    }
    set sums [dict create]
    set index 0
    foreach pin [sta::all_registers -clock_pins] {
        set inst [$pin instance]
        if {[incr index] % $stride || [[$inst cell] name] in $macros || [dict exists $gated [[sta::sta_to_db_inst $inst] getName]]} {
            continue
        }
        dict for {clock time} [pin_arrivals $pin] {
            dict lappend sums $clock $time
        }
    }
    set means [dict create]
    dict for {clock times} $sums {
        dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return [list $means $groups]
}

proc report_gates {label means groups} {
    set offsets [dict create]
    dict for {gate entry} $groups {
        lassign $entry clock mean count arrival lead
        if {[dict exists $means $clock]} {
            set kind [expr {$lead > 0 ? "register file gates" : "gates"}]
            dict lappend offsets [list $clock $kind] [expr {$mean - [dict get $means $clock]}]
        }
    }
    foreach key [lsort [dict keys $offsets]] {
        lassign $key clock kind
        set values [dict get $offsets $key]
        puts [format "cts: %s %s %-8s %d gates, sinks behind them %.1f to %.1f ps from the ungated mean of %.1f ps" \
            $label $kind $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [dict get $means $clock]]
    }
}

# Worst setup and hold slack at the enable pins of the clock gates
proc report_gating {label} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
    foreach corner {slow fast} {
        set line [format "cts: %s %s gating checks at %d ENA pins" $label $corner [llength $pins]]
        foreach {delay name} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            append line [expr {$worst eq "" ? ", $name untimed" : [format ", %s WNS %.1f ps" $name $worst]}]
        }
        puts $line
    }
}

proc legalize {} {
    set start [clock seconds]
    detailed_placement
    check_placement -verbose
    puts "cts: legalization took [expr {[clock seconds] - $start}] s"
}

if {$step eq "tree"} {
    read_sdc $::env(SDC_FILE)

    # Stop on unbuffered signal nets
    # A constant net such as scan_en is skipped by repair_design, and one net
    # of 19,000 loads held global routing in its first iteration for hours.
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1000} {
            error "cts: net [$net getName] has [llength [$net getITerms]] loads and no buffer tree"
        }
    }

    # Take the ungated register files off the clock nets
    # The tree builder gives macros a tree of their own, which clocks them far
    # ahead of the registers, so they are hung on the register tree afterwards.
    # A pin behind a clock gate stays on the gate's output, and its gate is
    # balanced as a sink of the register tree instead.
    set sram_pins {}
    set gated_sram_pins 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
            continue
        }
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            if {[is_gated [$iterm getNet]]} {
                incr gated_sram_pins
                continue
            }
            lappend sram_pins $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    puts "cts: [expr {[llength $sram_pins] / 2}] register file clock pins taken off the clock nets, $gated_sram_pins left on their clock gates"

    # Check that every clock gate sits at the centroid of its sinks
    # Placement puts them there, a register file's gate by the macro's clock
    # pin. A gate that is farther away, as on a database placed without that
    # step, is moved again here.
    set gates [clock_gates]
    set far 0
    foreach gate $gates {
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} {
            error "cts: clock gate [$gate getName] drives no sink"
        }
        lassign [sink_centroid $sinks] x y
        set box [$gate getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
        if {$distance > $::env(CTS_GATE_DISTANCE_UM)} {
            incr far
        }
    }
    if {$far} {
        lassign [place_clock_gates] count distances
        puts [format "cts: %d of %d clock gates were more than %s um from their sinks' centroid, every gate moved back by up to %.1f um" \
            $far [llength $gates] $::env(CTS_GATE_DISTANCE_UM) [tcl::mathfunc::max {*}$distances]]
    } else {
        puts "cts: [llength $gates] clock gates at the centroid of their sinks"
    }

    # Build one tree per clock
    # Dummy loads are left out because the builder finds no master for them
    # with three Vt libraries loaded (CTS-0118). The clock gates are fixed
    # while the trees are built, because the builder would otherwise move each
    # one to the middle of its sinks' bounding box and clone any gate whose
    # sinks lie far apart. With CTS_INSERTION_DELAY at 0 the builder leaves
    # the gated branches unbalanced, and the step below balances them alone.
    foreach gate $gates {
        $gate setPlacementStatus FIRM
    }
    set start [clock seconds]
    set insertion_delay {}
    if {[info exists ::env(CTS_INSERTION_DELAY)] && !$::env(CTS_INSERTION_DELAY)} {
        set insertion_delay -no_insertion_delay
    }
    clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
        -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load {*}$insertion_delay
    puts "cts: tree synthesis took [expr {[clock seconds] - $start}] s"
    foreach gate $gates {
        $gate setPlacementStatus PLACED
    }
    if {[llength [clock_gates]] != [llength $gates]} {
        error "cts: the tree builder changed the number of clock gates from [llength $gates] to [llength [clock_gates]]"
    }

    # Hang each register file on the register tree
    # Each register file gets a buffer of its own, fed from the input net of
    # the nearest leaf buffer. Its two clock pins load a leaf net with 50 fF,
    # which made every leaf under the loaded branch late, while the buffer
    # adds one input pin and lands the register file a few ps ahead of the
    # registers.
    # Leaves behind a clock gate are left out, so that no register file is gated.
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set top [lindex [source_nets [[$inst findITerm A] getNet]] end]
        set root_input [[[$top getFirstOutput] getInst] findITerm A]
        if {$root_input ne "NULL" && ![is_gated [[$inst findITerm A] getNet]]} {
            lappend leaves $inst [[$root_input getNet] getName]
        }
    }
    set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
    set sram_count 0
    foreach {clock_pin net_name} $sram_pins {
        set sram [$clock_pin getInst]
        set pin_box [$clock_pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set buffer [$block findInst clkbuf_sram_[$sram getId]]
        if {$buffer eq "NULL"} {
            set best ""
            foreach {leaf root_net} $leaves {
                if {$root_net ne $net_name} {
                    continue
                }
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                error "cts: no leaf of $net_name for [$sram getName]"
            }
            set source_net [[$best findITerm A] getNet]
            set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_[$sram getId]]
            $buffer setLocation $pin_x $pin_y
            $buffer setPlacementStatus PLACED
            set buffer_net [odb::dbNet_create $block clknet_sram_[$sram getId]]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $source_net
            [$buffer findITerm Y] connect $buffer_net
            incr sram_count
            puts [format "cts: %s clocked from %s over %s, %.1f um from its leaf" [$sram getName] \
                [$source_net getName] [$buffer getName] [expr {double($best_distance) / $dbu}]]
        }
        $clock_pin connect [[$buffer findITerm Y] getNet]
    }
    global_connect
    legalize

    # Take the builder's delay buffers off the clocks in CTS_GATE_TRUNK
    # The builder pads every branch of a clock to its slowest gated branch,
    # which on core_clk is a 576-register gate three buffers deep, so the
    # ungated registers would start about 80 ps late. The register tree is
    # delayed only to the median gated branch instead, and the gate balancing
    # below moves the slow gates up their own trunk, which carries no register.
    set trunk_clocks [expr {[info exists ::env(CTS_GATE_TRUNK)] ? $::env(CTS_GATE_TRUNK) : {}}]
    if {[llength $trunk_clocks] && [llength $gates]} {
        set removed [dict create]
        foreach inst [$block getInsts] {
            if {![regexp {^delaybuf_[0-9]+_(.+)$} [$inst getName] -> clock] || $clock ni $trunk_clocks} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            dict incr removed $clock
        }
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        lassign [gate_figures $gates] means groups
        set root_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
        foreach clock $trunk_clocks {
            set wanted {}
            dict for {gate entry} $groups {
                lassign $entry gate_clock mean count clock_arrival lead
                if {$gate_clock eq $clock} {
                    lappend wanted [expr {$mean + $lead}]
                }
            }
            if {![llength $wanted] || ![dict exists $means $clock]} {
                continue
            }
            set median [lindex [lsort -real $wanted] [expr {[llength $wanted] / 2}]]
            set ungated [dict get $means $clock]
            set root [$block findInst clkbuf_regs_0_$clock]
            if {$root eq "NULL"} {
                error "cts: no register tree root clkbuf_regs_0_$clock"
            }
            set added [expr {max(0, int(round(($median - $ungated) / 18.0)))}]
            lassign [$root getLocation] x y
            set clock_pin [$root findITerm A]
            for {set index 0} {$index < $added} {incr index} {
                set buffer [odb::dbInst_create $block $root_master clkregs_delay_${clock}_$index]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set buffer_net [odb::dbNet_create $block clkregs_delay_net_${clock}_$index]
                $buffer_net setSigType CLOCK
                set source_net [$clock_pin getNet]
                $clock_pin disconnect
                [$buffer findITerm A] connect $source_net
                [$buffer findITerm Y] connect $buffer_net
                $clock_pin connect $buffer_net
            }
            puts [format "cts: %s %d builder delay buffers removed, ungated registers at %.1f ps, median gated branch %.1f ps, %d delay buffers at the register root" \
                $clock [expr {[dict exists $removed $clock] ? [dict get $removed $clock] : 0}] $ungated $median $added]
        }
        global_connect
        legalize
    }

    # Balance each gated branch against the ungated registers of its clock
    # The builder balances the gated subtrees in steps of a root buffer's
    # delay, from estimates made before legalization. A branch whose
    # registers lag the ungated mean at SS by more than CTS_GATE_BALANCE_PS
    # has its gate's clock pin moved up the tree, to the net whose arrival
    # plus the measured gate and subtree delay comes nearest the mean. A
    # branch that leads gets delay buffers in front of its gate. Buffers left
    # without a load are removed. A register file's gate aims 10 ps ahead of
    # the mean, as an ungated register file does.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set means {}
    set groups {}
    if {[llength $gates]} {
        lassign [gate_figures $gates] means groups
    }
    report_gates built $means $groups
    set gate_delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
    set buffer_step 18.0
    set delay_count 0
    foreach round {1 2 3} {
        set changed 0
        dict for {gate entry} $groups {
            lassign $entry clock mean count clock_arrival lead
            if {![dict exists $means $clock]} {
                continue
            }
            set target [expr {[dict get $means $clock] - $lead}]
            set offset [expr {$mean - $target}]
            if {abs($offset) <= $::env(CTS_GATE_BALANCE_PS)} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set current [$clock_pin getNet]
            if {$offset > 0} {
                set subtree [expr {$mean - $clock_arrival}]
                set best $current
                set best_error [expr {abs($offset)}]
                foreach net [lrange [source_nets $current] 1 end] {
                    set error [expr {abs([driver_arrival $net $clock] + $subtree - $target)}]
                    if {$error < $best_error} {
                        set best $net
                        set best_error $error
                    }
                }
                if {$best eq $current} {
                    continue
                }
                $clock_pin disconnect
                $clock_pin connect $best
                remove_unloaded $current
                puts [format "cts: %s %.1f ps late, fed from %s" [$gate getName] $offset [$best getName]]
            } else {
                set added [expr {int(round(-$offset / $buffer_step))}]
                if {!$added} {
                    continue
                }
                lassign [$gate getLocation] x y
                for {set index 0} {$index < $added} {incr index} {
                    incr delay_count
                    set buffer [odb::dbInst_create $block $gate_delay_master clkgate_delay_$delay_count]
                    $buffer setLocation $x $y
                    $buffer setPlacementStatus PLACED
                    set buffer_net [odb::dbNet_create $block clkgate_delay_net_$delay_count]
                    $buffer_net setSigType CLOCK
                    set source_net [$clock_pin getNet]
                    $clock_pin disconnect
                    [$buffer findITerm A] connect $source_net
                    [$buffer findITerm Y] connect $buffer_net
                    $clock_pin connect $buffer_net
                }
                puts [format "cts: %s %.1f ps early, %d delay buffers added" [$gate getName] [expr {-$offset}] $added]
            }
            incr changed
        }
        if {!$changed} {
            break
        }
        global_connect
        legalize
        estimate_parasitics -placement
        lassign [gate_figures $gates] means groups
    }
    report_gates balanced $means $groups

    # Move each register file buffer up the tree until it leads the registers
    # The target is 10 ps ahead of the mean register arrival at SS. The
    # buffer's own delay is taken as measured from its present source.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set figures [clock_figures slow 7]
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_sram_* [$buffer getName]]} {
            continue
        }
        set source_net [[$buffer findITerm A] getNet]
        set output_pin [get_pins [$buffer getName]/Y]
        set arrivals [::clock_arrival::at_vertex [lindex [$output_pin vertices] 0] rise]
        set clock [lindex [dict keys $arrivals] 0]
        set target [expr {[lindex [dict get $figures $clock] 0] - 10.0}]
        set buffer_arrival [expr {[dict get $arrivals $clock slow] * 1e12}]
        set best_net $source_net
        set best_error ""
        foreach net [source_nets $source_net] {
            set net_arrival [driver_arrival $net $clock]
            if {$net eq $source_net} {
                set buffer_delay [expr {$buffer_arrival - $net_arrival}]
            }
            set error [expr {abs($net_arrival + $buffer_delay - $target)}]
            if {$best_error eq "" || $error < $best_error} {
                set best_net $net
                set best_error $error
            }
        }
        if {$best_net ne $source_net} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $best_net
        }
        puts [format "cts: %s fed from %s, %.1f ps from the target" [$buffer getName] [$best_net getName] $best_error]
    }

    # Measure the trees as built
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_clocks built

    # Load every clock pin alike
    # The constraints drive each clock port through the same cell, so its
    # delay follows the pin's load. A buffer of the delay chains' cell next
    # to every clock pin, as the only load of the port, keeps core_clk and
    # axi_clk edge-aligned at their pins at every corner.
    set pin_buffer_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
    foreach clock $clocks {
        set port [$block findBTerm $clock]
        set port_net [$port getNet]
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set loads [$port_net getITerms]
        if {[llength $loads] == 1} {
            set load_inst [[lindex $loads 0] getInst]
            lassign [$load_inst getLocation] load_x load_y
            set distance [expr {(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / double($dbu)}]
            if {[$load_inst getMaster] eq $pin_buffer_master && $distance <= 5.0} {
                continue
            }
        }
        insert_buffer -net [get_nets [$port_net getName]] -buffer_cell [lindex [get_lib_cells $::env(CTS_DELAY_BUFFER)] 0] \
            -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin_net \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        puts "cts: $clock pin buffer added"
    }
    legalize
    estimate_parasitics -placement

    # Balance the trees at their roots
    # Short trees get a chain of buffers between the port and the root
    # buffer, placed by the port. This keeps each receive tree inside its
    # lane region and brings every tree to the insertion of the longest.
    # Routed and extracted, the spread-out core_clk tree comes out about 35 ps
    # below this estimate and the chains at the ports about 7 ps, so the
    # short trees are aimed below the longest by the difference.
    set delay_buffer [lindex [get_lib_cells $::env(CTS_DELAY_BUFFER)] 0]
    set figures [clock_figures slow 7]
    set target 0.0
    foreach clock $clocks {
        set target [expr {max($target, [lindex [dict get $figures $clock] 0])}]
    }
    set target [expr {$target - $::env(CTS_ROUTED_OFFSET_PS)}]
    puts [format "cts: balancing every tree to %.1f ps at SS" $target]
    set chains [dict create]
    foreach round {1 2 3} {
        set added 0
        foreach clock $clocks {
            set shortfall [expr {$target - [lindex [dict get $figures $clock] 0]}]
            if {$round == 1} {
                set count [expr {$shortfall > $::env(CTS_BALANCE_PS) ? 1 : 0}]
            } elseif {[dict exists $chains $clock] && $round == 2} {
                set per_buffer [dict get $chains $clock step]
                set count [expr {max(0, int(round($shortfall / $per_buffer)))}]
            } elseif {[dict exists $chains $clock]} {
                set per_buffer [dict get $chains $clock step]
                set count [expr {$shortfall > $per_buffer / 2 ? 1 : 0}]
            } else {
                set count 0
            }
            set port [$block findBTerm $clock]
            set port_net [$port getNet]
            set pin_box [[lindex [$port getBPins] 0] getBBox]
            set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
            for {set index 0} {$index < $count} {incr index} {
                set length [expr {[dict exists $chains $clock] ? [dict get $chains $clock length] : 0}]
                set name ${clock}_delay_$length
                insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $delay_buffer \
                    -buffer_name $name -net_name ${clock}_delay_net_$length -location $location
                set port_net [$port getNet]
                dict set chains $clock length [expr {$length + 1}]
                incr added
            }
            if {$count} {
                dict set chains $clock before [lindex [dict get $figures $clock] 0]
                dict set chains $clock added $count
            }
        }
        if {!$added} {
            break
        }
        legalize
        estimate_parasitics -placement
        set figures [clock_figures slow 7]
        dict for {clock chain} $chains {
            if {[dict exists $chain added] && [dict get $chain added]} {
                set per_buffer [expr {([lindex [dict get $figures $clock] 0] - [dict get $chain before]) / [dict get $chain added]}]
                if {$per_buffer > 1.0} {
                    dict set chains $clock step $per_buffer
                }
                dict set chains $clock added 0
            }
        }
    }
    dict for {clock chain} $chains {
        puts [format "cts: %s root delay of %d buffers, %.1f ps each" $clock [dict get $chain length] [dict get $chain step]]
    }
    report_clocks balanced

    write_db $out_dir/6_1_tree.odb
    puts "cts: wrote $out_dir/6_1_tree.odb"
}

if {$step eq "shift"} {
    # Repair hold in shift mode
    # All six ports carry scan_clk here, so the chains and the shared test
    # clock are timed as one clock. Only hold is repaired in this mode. The
    # flow's copy of the shift constraints holds scan_en at the flip-flops
    # only, so that the registers behind the clock gates are timed.
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach corner {slow fast} {
        puts [format "cts: shift %s hold WNS %.1f ps TNS %.1f ps" $corner \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    report_gating shift
    set cell_area [standard_cell_area]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -allow_setup_violations
    legalize
    estimate_parasitics -placement
    foreach corner {slow fast} {
        puts [format "cts: shift repaired %s setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    report_gating "shift repaired"
    lassign [count_cells hold*] hold_count hold_area
    puts [format "cts: shift hold buffers %d, %.1f um2, %.2f%% of standard-cell area" \
        $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]

    write_db $out_dir/6_2_shift.odb
    puts "cts: wrote $out_dir/6_2_shift.odb"
}

if {$step eq "repair"} {
    # Budget the ports against the built tree
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_clocks final
    report_slack "before repair"
    report_gating "before repair"
    lassign [count_cells hold*] shift_hold_count shift_hold_area

    # Repair setup, then hold, at both corners
    set start [clock seconds]
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(SETUP_PASSES)
    puts "cts: setup repair took [expr {[clock seconds] - $start}] s"
    estimate_parasitics -placement
    report_slack "after setup repair"
    set start [clock seconds]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
    puts "cts: hold repair took [expr {[clock seconds] - $start}] s"
    legalize
    estimate_parasitics -placement
    report_slack repaired
    report_gating repaired

    # Count hold buffers and Vt shares
    set cell_area [standard_cell_area]
    lassign [count_cells hold*] hold_count hold_area
    puts [format "cts: hold buffers %d, %.1f um2, %.2f%% of standard-cell area" \
        $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
    puts [format "cts: of these, shift mode %d (%.2f%%) and functional mode %d (%.2f%%)" \
        $shift_hold_count [expr {100 * $shift_hold_area / $cell_area}] [expr {$hold_count - $shift_hold_count}] \
        [expr {100 * ($hold_area - $shift_hold_area) / $cell_area}]]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
            incr cells
            if {$flavour eq "SL"} {
                incr slvt
            }
        }
    }
    puts [format "cts: SLVT cells %d of %d, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/cts_hold.rpt

    write_db $out_dir/6_cts.odb
    puts "cts: wrote $out_dir/6_cts.odb"
}
