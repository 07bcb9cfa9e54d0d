# Catboat-RTMR finishing

set out_dir $::env(RTMR_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(BACKEND_THREADS)

read_db $out_dir/8_route.odb
set block [ord::get_db_block]

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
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
set fillers 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        incr fillers
    } elseif {![$master isBlock]} {
        incr cells
    }
}
puts "finish: $cells cells and $fillers fillers"
