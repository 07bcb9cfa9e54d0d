# Clock insertion and skew report

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting CLOCK_REPORT_ODB build/rtmr/final.odb]
set insertion_cap [setting INSERTION_CAP_PS 350]
set skew_cap [setting SKEW_CAP_PS 80]
set balance_cap [setting BALANCE_CAP_PS 30]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set sram_master [setting SRAM_MASTER fakeregfile_128x64]
set spef_file [setting CLOCK_REPORT_SPEF build/backend/clock_report.spef]
set_thread_count [setting BACKEND_THREADS 2]
file mkdir [file dirname $spef_file]

# Read the database at three corners
puts "clock_report: reading $odb_file"
read_db $odb_file
set liberty_dir $platform_dir/lib/NLDM
set corners {SS TT FF}
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $liberty_dir/$sram_master.lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires, or estimate them on a database before routing
# The estimate takes clock wires on CTS_MIN_LAYER, as the tree step does.
if {[setting CLOCK_REPORT_PARASITICS extract] eq "placement"} {
    puts "clock_report: estimating parasitics from the placement"
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer [setting CTS_MIN_LAYER M5]
    estimate_parasitics -placement
} else {
    puts "clock_report: extracting parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
}

# Collect register and register file latencies
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set macro_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
        continue
    }
    dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $by_corner {
            dict lappend macro_pins $clock,$corner [expr {$time * 1e12}]
        }
    }
}

# Collect the clock gates and the registers behind them
# A gate without sinks, or one whose clock pin or registers carry no
# arrival, counts as a failure.
source flow/clock_gates.tcl
set failures 0
set gate_rows {}
set gated_counts [dict create]
set gate_counts [dict create]
set gated_pins [dict create]
set group_means [dict create]
foreach gate [clock_gates] {
    set name [$gate getName]
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} {
        puts "clock_report: clock gate $name drives no sink"
        incr failures
        continue
    }
    set clock_pin [get_pins $name/CLK]
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {[dict size $arrivals] != 1 || [llength [dict keys [lindex [dict values $arrivals] 0]]] != [llength $corners]} {
        puts "clock_report: no arrival of one clock at every corner on $name/CLK"
        incr failures
        continue
    }
    set clock [lindex [dict keys $arrivals] 0]
    set sink_times [dict create]
    foreach iterm $sinks {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq "" && [[[$iterm getInst] getMaster] isBlock]} {
            set edge rise
        }
        if {$edge ne "" && [dict exists [::clock_arrival::at_vertex $vertex $edge] $clock]} {
            dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex $edge] $clock] {
                dict lappend sink_times $corner [expr {$time * 1e12}]
            }
        }
    }
    if {[dict size $sink_times] != [llength $corners]} {
        puts "clock_report: no arrival of $clock at the registers behind $name"
        incr failures
        continue
    }
    dict incr gated_counts $clock [llength $sinks]
    dict incr gate_counts $clock
    set kind registers
    foreach iterm $sinks {
        dict set gated_pins [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] 1
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set kind "register files"
        }
    }
    foreach corner $corners {
        set times [dict get $sink_times $corner]
        dict lappend group_means [list $clock $corner $kind] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend gate_rows [list $name $clock [llength $sinks] $corner [expr {[dict get $arrivals $clock $corner] * 1e12}] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}

# Report each figure against its cap
set means [dict create]
proc check {label value cap} {
    set verdict [expr {$value <= $cap ? "ok" : "OVER"}]
    if {$verdict ne "ok"} {
        incr ::failures
    }
    return [format "%s %6.1f ps (cap %s) %s" $label $value $cap $verdict]
}
puts [format "%-8s %-3s %9s %9s %9s %9s %9s" clock corner mean least greatest skew all_sinks]
foreach clock {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    if {![dict exists $registers $clock]} {
        puts "clock_report: $clock reaches no register"
        incr failures
        continue
    }
    foreach corner $corners {
        set times {}
        dict for {pin by_corner} [dict get $registers $clock] {
            if {[dict exists $by_corner $corner]} {
                lappend times [expr {[dict get $by_corner $corner] * 1e12}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set least [tcl::mathfunc::min {*}$times]
        set greatest [tcl::mathfunc::max {*}$times]
        set all_times $times
        if {[dict exists $macro_pins $clock,$corner]} {
            lappend all_times {*}[dict get $macro_pins $clock,$corner]
        }
        set all_skew [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
        dict lappend means $corner $mean
        puts [format "%-8s %-3s %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner $mean $least $greatest \
            [expr {$greatest - $least}] $all_skew]
        puts "  [check insertion [tcl::mathfunc::max {*}$all_times] $insertion_cap]"
        puts "  [check {register skew} [expr {$greatest - $least}] $skew_cap]"
        puts "  [check {all-sink skew} $all_skew $skew_cap]"
    }
    if {[dict exists $gated_counts $clock]} {
        puts [format "  gated sinks %d of %d, behind %d gates" [dict get $gated_counts $clock] \
            [dict size [dict get $registers $clock]] [dict get $gate_counts $clock]]
    } else {
        puts "  gated sinks 0"
    }
}

# Report each gate's clock pin and the registers behind it
if {[llength $gate_rows]} {
    puts ""
    puts [format "%-60s %-8s %5s %-3s %9s %9s %9s" gate clock sinks corner clock_pin mean skew]
    foreach row $gate_rows {
        puts [format "%-60s %-8s %5d %-3s %9.1f %9.1f %9.1f" {*}$row]
    }
    puts ""
}

# Compare each group of gated sinks with the ungated registers
# The offsets are those of each gate's mean sink arrival from the mean of
# the clock's ungated registers. They are reported, not judged.
if {[dict size $group_means]} {
    puts [format "%-8s %-3s %-15s %5s %9s %9s %9s" clock corner sinks gates ungated least greatest]
    foreach key [lsort [dict keys $group_means]] {
        lassign $key clock corner kind
        set times {}
        dict for {pin by_corner} [dict get $registers $clock] {
            if {![dict exists $gated_pins [get_full_name $pin]] && [dict exists $by_corner $corner]} {
                lappend times [expr {[dict get $by_corner $corner] * 1e12}]
            }
        }
        if {![llength $times]} {
            continue
        }
        set ungated [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offsets [lmap mean [dict get $group_means $key] {expr {$mean - $ungated}}]
        puts [format "%-8s %-3s %-15s %5d %9.1f %9.1f %9.1f" $clock $corner $kind [llength $offsets] $ungated \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    puts ""
}

# Compare the trees' mean insertions
foreach corner $corners {
    if {![dict exists $means $corner]} {
        continue
    }
    set values [dict get $means $corner]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts "$corner [check {spread of the tree means} $spread $balance_cap]"
}

# Compare the core_clk and axi_clk edges at the first cell behind each pin
# The two edges are aligned at the chip, so any difference here comes from
# the driving cell and the pin's load, and is timed as skew between them.
set pin_offset_cap [setting PIN_OFFSET_CAP_PS 2]
set pin_arrivals [dict create]
foreach clock {core_clk axi_clk} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
    if {[llength $loads] != 1} {
        puts "clock_report: $clock drives [llength $loads] cell pins, not one"
        incr failures
        continue
    }
    set vertex [lindex [[lindex $loads 0] vertices] 0]
    set by_clock [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $by_clock $clock]} {
        puts "clock_report: no arrival of $clock at [get_full_name [lindex $loads 0]]"
        incr failures
        continue
    }
    dict set pin_arrivals $clock [list [get_full_name [lindex $loads 0]] [dict get $by_clock $clock]]
}
if {[dict size $pin_arrivals] == 2} {
    puts ""
    puts [format "%-3s %-28s %9s %-28s %9s %9s" corner core_clk_load ps axi_clk_load ps offset]
    foreach corner $corners {
        lassign [dict get $pin_arrivals core_clk] core_pin core_times
        lassign [dict get $pin_arrivals axi_clk] axi_pin axi_times
        if {![dict exists $core_times $corner] || ![dict exists $axi_times $corner]} {
            puts "clock_report: no pin arrival at $corner"
            incr failures
            continue
        }
        set core_ps [expr {[dict get $core_times $corner] * 1e12}]
        set axi_ps [expr {[dict get $axi_times $corner] * 1e12}]
        puts [format "%-3s %-28s %9.1f %-28s %9.1f %9.1f" $corner $core_pin $core_ps $axi_pin $axi_ps [expr {$core_ps - $axi_ps}]]
        puts "    [check {core_clk to axi_clk offset at the pins} [expr {abs($core_ps - $axi_ps)}] $pin_offset_cap]"
    }
}

if {$failures} {
    puts "clock_report: $failures figures over their caps or gates without a reading"
    exit 1
}
puts "clock_report: every figure within its cap"
