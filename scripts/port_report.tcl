# Port path report

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting PORT_REPORT_ODB build/rtmr/final.odb]
set corner [setting PORT_REPORT_CORNER SS]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set sram_master [setting SRAM_MASTER fakeregfile_128x64]
set spef_file [setting PORT_REPORT_SPEF build/backend/port_report_$corner.spef]
set_thread_count [setting BACKEND_THREADS 2]
file mkdir [file dirname $spef_file]

# Read the routed database at one corner
# One corner a session, because with several loaded the fast corner takes
# slow delays on some arcs and hides hold misses.
puts "port_report: reading $odb_file at $corner"
read_db $odb_file
set liberty_dir $platform_dir/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $liberty_dir/$sram_master.lib
set ::clock_tree_built 1
read_sdc [setting PORT_REPORT_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]

# Extract the routed wires
puts "port_report: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# Group the ports by interface
set groups {}
foreach lane {0 1 2 3} {
    lappend groups "rx_data$lane" from [get_ports rx_data$lane*]
    lappend groups "tx_data$lane tx_valid$lane" to [get_ports "tx_data$lane* tx_valid$lane"]
    lappend groups "tx_ready$lane" from [get_ports tx_ready$lane]
}
lappend groups "AXI inputs" from [get_ports s_axi_* -filter "direction == input"]
lappend groups "AXI outputs" to [get_ports s_axi_* -filter "direction == output"]

# Report the worst setup and hold slack of each group
set failures 0
puts [format "%-22s %-4s %12s %12s  %s" group corner "setup (ps)" "hold (ps)" "worst hold path"]
foreach {name direction ports} $groups {
    if {![llength $ports]} {
        puts "port_report: FAIL no ports in group $name"
        incr failures
        continue
    }
    set slacks {}
    set hold_path ""
    foreach delay {max min} {
        set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "port_report: FAIL no $delay path through $name"
            incr failures
            lappend slacks NaN
            continue
        }
        set path [lindex $paths 0]
        lappend slacks [get_property $path slack]
        if {$delay eq "min"} {
            set hold_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    lassign $slacks setup hold
    puts [format "%-22s %-4s %+12.1f %+12.1f  %s" $name $corner $setup $hold $hold_path]
    if {!($setup >= 0) || !($hold >= 0)} {
        incr failures
    }
}

if {$failures} {
    puts "port_report: $failures groups fail at $corner"
    exit 1
}
puts "port_report: every port group meets setup and hold at $corner"
