# Catboat-RTMR port buffers
#
# Sourced by placement after the constraints are read and before global
# placement. Every port that carries data gets one BUFx2 between its pin and
# the logic, placed in the rows next to the pin and fixed while the rest of
# the block is placed around it, so that no wire to the edge is rerouted
# later. The clock ports are left to the clock tree, whose root buffer is
# their only load.
#
# buffer_ports skips ports under case analysis (scan_en), so scan_en is
# freed while it runs. scan_in and scan_out have no logic until the chains
# are stitched after global placement, so their buffers are made here by hand
# and the stitch step connects to the far side of each.

set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The one buffer between a port and the logic, or NULL
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return "NULL"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        return "NULL"
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return "NULL"
    }
    return $inst
}

# Ports that take no buffer: the clocks, inputs that nothing reads, and
# outputs held by a tie cell
proc port_exempt {bterm} {
    set name [$bterm getName]
    if {[regexp {^(core_clk|axi_clk|rx_clk\d)$} $name]} {
        return clock
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        return unread
    }
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] \
                && ![string match scan_out* $name]} {
                return constant
            }
        }
    }
    return ""
}

proc port_pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_ports_at_pins {} {
    global port_buffer_master
    set block [ord::get_db_block]

    # Buffer scan_in and scan_out by hand
    set held {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_${direction}_port_$index]
            $bterm connect $net
        }
        set buffer [odb::dbInst_create $block $port_buffer_master scan_${direction}_buffer_$index]
        if {$direction eq "in"} {
            set inner [odb::dbNet_create $block scan_in_buffered_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            # The tie cell that holds the output low now drives the buffer
            set outer [odb::dbNet_create $block scan_out_port_$index]
            $bterm disconnect
            $bterm connect $outer
            [$buffer findITerm Y] connect $outer
            [$buffer findITerm A] connect $net
        }
        lappend held [$bterm getNet]
    }

    # Buffer the other data ports, scan_en too
    set held_nets [get_nets [lmap net $held {$net getName}]]
    set_dont_touch $held_nets
    unset_case_analysis [get_ports scan_en]
    buffer_ports -inputs -outputs -buffer_cell [$port_buffer_master getName]
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_touch $held_nets

    # Every port but the clocks and the tied outputs must now have its buffer
    set buffers {}
    set exempt {}
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set reason [port_exempt $bterm]
        set buffer [port_buffer $bterm]
        if {$reason ne ""} {
            lappend exempt "[$bterm getName] ($reason)"
        } elseif {$buffer eq "NULL"} {
            lappend missing [$bterm getName]
        } else {
            lappend buffers [list $bterm $buffer]
        }
    }
    if {[llength $missing]} {
        error "place: [llength $missing] ports have no buffer, such as [lrange $missing 0 4]"
    }
    puts "place: [llength $buffers] port buffers, [llength $exempt] ports without: [join $exempt {, }]"
    place_port_buffers $buffers
    return [lmap entry $buffers {lindex $entry 1}]
}

# Put each buffer in the free sites of the rows nearest its pin
proc place_port_buffers {buffers} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set reach [expr {4 * $dbu}]

    # Rows and the fixed cells in them
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set worst 0
    foreach entry $buffers {
        lassign $entry bterm inst
        lassign [port_pin_centre $bterm] pin_x pin_y
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach entry_row $rows {
            lassign $entry_row row row_lx row_ly row_ux row_uy site
            set row_y [expr {($row_ly + $row_uy) / 2}]
            # Target: the pin projected onto the core edge
            if {$pin_x < [$core xMin]} {
                set target_x [$core xMin]
                set target_y $pin_y
            } elseif {$pin_x > [$core xMax]} {
                set target_x [$core xMax]
                set target_y $pin_y
            } else {
                set target_x $pin_x
                set target_y [$core yMax]
            }
            if {abs($row_y - $target_y) > $reach} {
                continue
            }
            if {$target_x < $row_lx - $reach || $target_x > $row_ux + $reach} {
                continue
            }
            set intervals [expr {[dict exists $taken $row_ly] ? [dict get $taken $row_ly] : {}}]
            # Sites from the target outward, nearest first
            set start [expr {$row_lx + round(($target_x - $width / 2 - $row_lx) / double($site)) * $site}]
            set start [expr {min(max($start, $row_lx), $row_ux - $width)}]
            for {set step 0} {$step * $site <= $reach} {incr step} {
                set found ""
                foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$x < $row_lx || $x + $width > $row_ux} {
                        continue
                    }
                    set free 1
                    foreach interval $intervals {
                        if {$x < [lindex $interval 1] && [lindex $interval 0] < $x + $width} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set found $x
                        break
                    }
                }
                if {$found ne ""} {
                    set cost [expr {abs($found + $width / 2 - $target_x) + abs($row_y - $target_y)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $row $found $row_ly]
                    }
                    break
                }
            }
        }
        if {![llength $best]} {
            error "place: no free site within 4 um of the pin of [$bterm getName]"
        }
        lassign $best cost row x y
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
        set worst [expr {max($worst, $distance)}]
    }
    puts [format "place: port buffers placed at their pins, farthest %.2f um from its pin" [expr {$worst / double($dbu)}]]
}
