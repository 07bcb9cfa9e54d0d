# Catboat-RTMR functional ECO

set flow_dir $::env(RTMR_ROOT)/flow
set out_dir $::env(ECO_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(BACKEND_THREADS)
set start_time [clock seconds]

read_db $::env(ECO_START)
source $flow_dir/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)

# Note every cell's place and status, to prove afterwards that none moved
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Take out the fill and start an incremental global route
remove_fillers
global_route -start_incremental

# Read the edit list
set edits {}
set current {}
set source_file [open $::env(ECO_EDITS)]
foreach line [split [read $source_file] "\n"] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        continue
    }
    if {[string match "  pin *" $line]} {
        lappend current [lrange $line 1 end]
        continue
    }
    if {$current ne {}} {
        lappend edits $current
    }
    set current [list $line]
}
if {$current ne {}} {
    lappend edits $current
}
close $source_file

# Map the synthesized flip-flops to their scan twins, as the scan stage does
set scan_twin {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L}

set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}

# Find the clock tree root behind a clock pin: a port or a clock gate
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return port:[[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
            return inst:[$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Create the new cells with one output net each
set new_insts [dict create]
set new_flops {}
foreach edit $edits {
    set words [lindex $edit 0]
    set kind [lindex $words 0]
    if {$kind ni {cell flop}} {
        continue
    }
    set name [lindex $words 1]
    set master_name [lindex $words 2]
    if {$kind eq "flop"} {
        set master_name [dict get $scan_twin $master_name]
        lappend new_flops [list $name [lindex $words 3]]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict set new_insts $name $inst
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set net [odb::dbNet_create $block ${name}_[$mterm getName]]
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
}
puts "eco: created [dict size $new_insts] cells, [llength $new_flops] of them flip-flops"

# Find a cell by its Verilog name
# OpenDB keeps the brackets of an escaped Verilog name escaped.
proc find_inst {name} {
    return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# Resolve a reference of the edit list to a net of the database
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set port_buffers {}
proc net_of {reference} {
    global block new_insts port_buffer_master port_buffers
    lassign $reference kind name pin
    switch $kind {
        new {
            return [[[dict get $new_insts $name] findITerm $pin] getNet]
        }
        old {
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                error "eco: the database has no cell $name"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin has no net"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            if {[llength $loads] > 0} {
                error "eco: port $name has loads but no single buffer"
            }
            # Buffer a port that was unread until now, as every data port is
            set buffer_name eco_input_[regsub -all {[^A-Za-z0-9]} $name _]
            set buffer [odb::dbInst_create $block $port_buffer_master $buffer_name]
            [$buffer findITerm A] connect $net
            set output [odb::dbNet_create $block ${buffer_name}_Y]
            [$buffer findITerm Y] connect $output
            lappend port_buffers [list $buffer $bterm]
            dict set new_insts $buffer_name $buffer
            touch $net
            return $output
        }
        const {
            error "eco: a constant input needs a tie cell, which this script does not add"
        }
        default {
            error "eco: unknown reference $reference"
        }
    }
}

# Connect the inputs of the new cells
foreach edit $edits {
    set words [lindex $edit 0]
    if {[lindex $words 0] ni {cell flop}} {
        continue
    }
    set inst [dict get $new_insts [lindex $words 1]]
    foreach pin_line [lrange $edit 1 end] {
        set pin [lindex $pin_line 0]
        set net [net_of [lrange $pin_line 1 end]]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Move the changed flip-flop inputs to their new cones
set old_nets {}
foreach edit $edits {
    set words [lindex $edit 0]
    if {[lindex $words 0] ne "reconnect"} {
        continue
    }
    set inst [find_inst [lindex $words 1]]
    if {$inst eq "NULL"} {
        error "eco: no flip-flop [lindex $words 1]"
    }
    set iterm [$inst findITerm [lindex $words 2]]
    set old_net [$iterm getNet]
    $iterm disconnect
    touch $old_net
    lappend old_nets $old_net
    set net [net_of [lrange $words 3 end]]
    $iterm connect $net
    touch $net
    puts "eco: moved [$inst getName]/[lindex $words 2] from [$old_net getName] to [$net getName]"
}

# Sweep the gates that drive nothing now
set removed {}
set candidates $old_nets
while {[llength $candidates] > 0} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $new_insts [$inst getName]]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $input_net
        }
    }
    lappend removed [list [$inst getName] [$master getName]]
    dict unset before [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    foreach input_net $inputs {
        touch $input_net
        lappend candidates $input_net
    }
}
puts "eco: removed [llength $removed] cells that drive nothing"
foreach entry $removed {
    puts "eco:   removed [lindex $entry 0] ([lindex $entry 1])"
}

# Place each new cell at the middle of the cells it connects to
# Cells that meet only other new cells take their place from those, so the
# estimate is repeated a few times. A net with many pins, such as the core
# reset, would pull every cell to the middle of the die, so only its driver
# counts.
set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    dict for {name inst} $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            lappend nets $net
        }
        foreach net $nets {
            set wide [expr {[llength [$net getITerms]] > 12}]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ($wide && ![$other isOutputSignal])} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $new_insts $other_name] && ![dict exists $placed $other_name]} {
                    continue
                }
                lassign [$other_inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            dict set placed $name 1
        }
    }
}
if {[dict size $placed] != [dict size $new_insts]} {
    error "eco: [expr {[dict size $new_insts] - [dict size $placed]}] new cells found no place"
}

# Put each port buffer on its pin
foreach entry $port_buffers {
    lassign $entry buffer bterm
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock each new flip-flop from the leaf net of the nearest flip-flop on the same tree
# The nearest one on the same tree also gives the scan chain to join: the new
# flip-flop goes in right after it, so the chain keeps one clock domain.
set flops_by_root [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]] || [dict exists $new_insts [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    set root [clock_root $clock_net]
    dict lappend flops_by_root $root $inst
}
# Follow buffers from a load to a scan input or a scan output port
proc reaches_scan_input {inst} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [string match scan_out* [[lindex [$net getBTerms] 0] getName]]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return 1
            }
            set next [$iterm getInst]
        }
        if {$next eq "NULL" || [llength [$net getITerms]] != 2} {
            return 0
        }
        set inst $next
    }
    return 0
}

set stitched {}
foreach entry $new_flops {
    lassign $entry name clock
    set inst [dict get $new_insts $name]
    regsub {^port:} $clock {} clock_port
    set root port:$clock_port
    if {![dict exists $flops_by_root $root]} {
        error "eco: no flip-flop on the tree of $clock"
    }
    lassign [$inst getLocation] x y
    set nearest NULL
    set best 0
    foreach other [dict get $flops_by_root $root] {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    touch $clock_net
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    touch [[$nearest findITerm SE] getNet]

    # Find the pin through which the chain leaves the nearest flip-flop
    # The link may pass hold buffers before the next scan input or scan_out.
    set chain_net [[$nearest findITerm QN] getNet]
    set link NULL
    foreach iterm [$chain_net getITerms] {
        if {[$iterm getInst] eq $nearest} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            set link $iterm
            break
        }
        if {[reaches_scan_input [$iterm getInst]]} {
            set link $iterm
        }
    }
    if {$link eq "NULL"} {
        error "eco: no scan link leaves [$nearest getName]"
    }
    set link_inst [[$link getInst] getName]
    $link disconnect
    $link connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $chain_net
    touch $chain_net
    lappend stitched [list [$inst getName] [$nearest getName] $link_inst]
    puts "eco: clocked [$inst getName] from [$clock_net getName], scan after [$nearest getName], before $link_inst"
}

# Legalize the new cells with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]]} {
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    } else {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach entry $held {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

# Prove that no cell of the start moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_insts $name]} {
        continue
    }
    set now [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[dict get $before $name] ne $now} {
        incr moved
        puts "eco: moved $name from [dict get $before $name] to $now"
    }
}
if {$moved > 0} {
    error "eco: $moved cells of the start moved"
}

# Report how far each new cell landed from its pins and each port buffer from its pin
foreach entry $port_buffers {
    lassign $entry buffer bterm
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    puts [format "eco: port buffer %s at %.2f um from %s" [$buffer getName] $distance [$bterm getName]]
}

# Take the wires off every net whose pins changed, and route them again
dict for {name inst} $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Reroute the nets of the cells that abut a new cell as well
# The router finds the pins of such a cell again, and a pin whose old wires
# still cover its access points stops it (DRT-1231).
set new_boxes {}
dict for {name inst} $new_insts {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {$dbu / 2}]
set neighbours 0
foreach inst [$block getInsts] {
    if {[dict exists $new_insts [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach new_box $new_boxes {
        lassign $new_box x0 y0 x1 y1
        if {[$box xMin] <= $x1 + $reach && [$box xMax] >= $x0 - $reach && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
            incr neighbours
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    touch $net
                }
            }
            break
        }
    }
}
puts "eco: $neighbours cells abut the new cells"

set rewired 0
dict for {name net} $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: [dict size $touched_nets] nets touched, $rewired wires removed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
write_db $out_dir/8_0_eco_grt.odb
puts "eco: wrote $out_dir/8_0_eco_grt.odb in [expr {[clock seconds] - $start_time}] s"

# Write the figures of the change
set figures [open $report_dir/eco_figures.txt w]
puts $figures "cells_added [dict size $new_insts]"
puts $figures "flops_added [llength $new_flops]"
puts $figures "cells_removed [llength $removed]"
puts $figures "cells_moved $moved"
puts $figures "nets_touched [dict size $touched_nets]"
foreach entry $removed {
    puts $figures "removed [lindex $entry 0] [lindex $entry 1]"
}
dict for {name inst} $new_insts {
    puts $figures "added $name [[$inst getMaster] getName]"
}
foreach entry $stitched {
    puts $figures "scan [lindex $entry 0] after [lindex $entry 1] before [lindex $entry 2]"
}
close $figures

