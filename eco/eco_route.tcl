# Catboat-RTMR functional ECO, detailed route

set out_dir $::env(ECO_OUT)
set report_dir $out_dir/reports
set_thread_count $::env(BACKEND_THREADS)
set start_time [clock seconds]
read_db $out_dir/8_0_eco_grt.odb
if {![grt::have_routes]} {
    error "eco: $out_dir/8_0_eco_grt.odb has no global routes"
}

# Reroute every net of the cells whose pins the router could not reach
# under the wires of release 1.0 (DRT-1231). eco/reroute_cells.txt lists those
# found so far, and the make recipe adds any that a run stops on.
set block [ord::get_db_block]
set rerouted 0
foreach list_file [list $::env(RTMR_ROOT)/eco/reroute_cells.txt $out_dir/reroute_cells.txt] {
    if {![file exists $list_file]} {
        continue
    }
    set names [open $list_file]
    foreach name [split [read $names] "\n"] {
        set name [string trim $name]
        if {$name eq "" || [string match "#*" $name]} {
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
                incr rerouted
            }
        }
    }
    close $names
}
puts "eco: removed the wires of $rerouted more nets on cells listed for rerouting"

# Keep the router to the nets without wires
# With guides on every net the router checks the access points of every pin
# against the wires already drawn, and a pin whose points all lie under
# other nets' wires stops it (DRT-1231), however far it is from the change.
# Nets that keep their wires therefore lose their guides.
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
        $net clearGuides
        incr kept
    }
}
puts "eco: $kept routed nets keep their wires without guides"

# Route the touched nets in detail
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 0
puts "eco: detailed route took [expr {[clock seconds] - $start_time}] s"
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set report [open $report_dir/eco_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
puts "eco: $violations router violations"

write_db $out_dir/8_route.odb
puts "eco: wrote $out_dir/8_route.odb"
