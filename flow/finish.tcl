# Catboat-RTMR finishing

set out_dir $::env(RTMR_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(BACKEND_THREADS)

read_db $out_dir/8_1_eco_shift.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. Each Vt needs its own, since the placer
# matches the implant of the neighbouring cells (DPL-0050).
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Stop on unrouted nets
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "finish: $unrouted signal nets have no wires"
}

# Write the database and the DEF ahead of any extraction
write_db $out_dir/9_final.odb
file copy -force $out_dir/9_final.odb $out_dir/final.odb
write_def $out_dir/final.def
puts "finish: wrote $out_dir/9_final.odb, $out_dir/final.odb and $out_dir/final.def"

# Count the cells
set dbu [$block getDefUnits]
set fillers 0
set cells 0
set slvt 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match FILLER* $name]} {
        incr fillers
    } elseif {![$master isBlock] && ![string match TAPCELL* $name]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {[string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
}
puts [format "finish: %d cells, %.1f um2, and %d fillers" $cells $cell_area $fillers]
puts [format "finish: SLVT cells %d, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "finish: hold buffers %d, %.1f um2, %.2f%% of standard-cell area" $hold_count $hold_area \
    [expr {100 * $hold_area / $cell_area}]]

# Save a picture of the routed block
save_image -resolution 0.45 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
    $report_dir/final_layout.png
puts "finish: wrote $report_dir/final_layout.png"
