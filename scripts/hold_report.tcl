# Hold margins by path class

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting HOLD_REPORT_ODB build/rtmr/final.odb]
set mode [setting HOLD_REPORT_MODE func]
set corner [setting HOLD_REPORT_CORNER FF]
set out_dir [setting HOLD_REPORT_DIR build/h-rpt]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set sram_master [setting SRAM_MASTER fakeregfile_128x64]
set near_ps [setting HOLD_NEAR_PS 10]
set_thread_count [setting HOLD_REPORT_THREADS 2]
set started [clock seconds]

proc say {text} {
    puts [format "hold_report: \[%s %s %4d s\] %s" $::mode $::corner [expr {[clock seconds] - $::started}] $text]
}

proc give_up {text} {
    say "FAIL $text"
    exit 1
}

# Check the inputs
if {$mode ni {func shift}} {
    give_up "mode $mode is neither func nor shift"
}
if {$corner ni {SS TT FF}} {
    give_up "corner $corner is none of SS, TT and FF"
}
set sdc_file constraints/$mode.sdc
set liberty_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    lappend liberty_files \
        $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend liberty_files $liberty_dir/$sram_master.lib
set rules_file $platform_dir/rcx_patterns.rules
foreach file [list $odb_file $sdc_file $rules_file {*}$liberty_files] {
    if {![file exists $file]} {
        give_up "$file does not exist"
    }
}
file mkdir $out_dir/sessions

# Leave the driving cells out, as the hand-off views do
if {[setting HOLD_REPORT_VIEWS_SDC 0]} {
    set source [open $sdc_file]
    set text [read $source]
    close $source
    set sdc_file $out_dir/sessions/${mode}_views.sdc
    set copy [open $sdc_file w]
    foreach line [split $text "\n"] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $copy $line
        }
    }
    close $copy
}

# Read the routed database
say "reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    give_up "$unrouted signal nets in $odb_file have no routing"
}

# Count hold buffers against the standard cells
# Instances named hold* by repair_timing are counted, but not the functional
# registers whose names merely contain the word (deskew_ctrl.count_hold).
set dbu [expr {double([$block getDefUnits])}]
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters $name
    }
}
if {$hold_count == 0} {
    give_up "no instance named hold<N> in $odb_file"
}
say [format "%d hold buffers, %.1f um2 of %.1f um2 standard cells" $hold_count $hold_area $cell_area]

# Read one corner and one mode
# Only one corner is loaded, because with several the fast view takes the
# slow delays and hides hold misses.
say "reading the $corner libraries"
suppress_message STA 1212
foreach file $liberty_files {
    read_liberty $file
}

# Extract the routed wires
say "extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
set spef_file $out_dir/sessions/${mode}_$corner.spef
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# Read the constraints after the wires, since the port budgets take their
# reference register from the clock arrivals when the SDC is read.
say "reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# with scan_en held at the port every register behind a clock gate, the
# register files included, would go untimed in shift mode. As in the flow's
# shift constraints, scan_en is held at the scan flip-flops' SE pins only.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] \
        -filter "direction == input && name == SE"]
    if {[llength $scan_enables] == 0} {
        give_up "no scan flip-flop SE pin to hold"
    }
    set_case_analysis 1 $scan_enables
    say "scan_en held at [llength $scan_enables] scan flip-flop SE pins, clock gates free"
}
set worst [worst_slack -min]
say [format "hold WNS %.2f ps" $worst]

# Sort the sequential pins
suppress_message STA 1010
set macros [get_cells -filter "ref_name == $sram_master" *]
if {[llength $macros] != 8} {
    give_up "[llength $macros] instances of $sram_master, not 8"
}
set macro_clocks {}
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
        lappend macro_clocks $pin
    } else {
        lappend macro_inputs $pin
    }
}
proc is_macro {pin} {
    return [expr {[[[$pin instance] cell] name] eq $::sram_master}]
}
proc is_synchronizer {pin} {
    return [regexp {reset_sync\.stage} [get_full_name [$pin instance]]]
}
proc is_scan_input {pin} {
    return [expr {[get_property $pin lib_pin_name] eq "SI"}]
}
proc flop_pins {pins} {
    set kept {}
    foreach pin $pins {
        if {![is_macro $pin]} {
            lappend kept $pin
        }
    }
    return $kept
}
set all_data [concat [all_registers -data_pins] [all_registers -async_pins]]
set flop_clocks [flop_pins [all_registers -clock_pins]]
set synchronizer_data {}
set scan_data {}
foreach pin [flop_pins $all_data] {
    if {[is_scan_input $pin]} {
        lappend scan_data $pin
    } elseif {[is_synchronizer $pin]} {
        lappend synchronizer_data $pin
    }
}
say "[llength $flop_clocks] flip-flops, [llength $synchronizer_data] synchronizer inputs, [llength $scan_data] scan inputs"
if {![llength $synchronizer_data] || ![llength $scan_data]} {
    give_up "no synchronizer or scan inputs found"
}

# Class of one path
# Classes are taken in this order: port, register file, crossing, scan,
# register to register. A reset synchronizer counts as a crossing at its D
# pin only, so that its SI pin falls in the scan class in shift mode.
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return port
    }
    if {[is_macro $start] || [is_macro $end]} {
        return register_file
    }
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {[get_name $launch] ne [get_name $capture]} {
        return crossing
    }
    if {[is_synchronizer $end] && ![is_scan_input $end]} {
        return crossing
    }
    if {$::mode eq "shift" && [is_scan_input $end]} {
        return scan
    }
    return register_to_register
}

# Queries that cover each class
set queries {}
lappend queries port [list -from [all_inputs]]
lappend queries port [list -to [all_outputs]]
lappend queries register_file [list -from $macro_clocks -to $all_data]
lappend queries register_file [list -from [all_registers -clock_pins] -to $macro_inputs]
lappend queries crossing [list -from $flop_clocks -to $synchronizer_data]
foreach capture [all_clocks] {
    set launch_pins {}
    foreach other [all_clocks] {
        if {[get_name $other] ne [get_name $capture]} {
            lappend launch_pins {*}[flop_pins [all_registers -clock $other -clock_pins]]
        }
    }
    set capture_pins [flop_pins [all_registers -clock $capture -data_pins]]
    if {[llength $launch_pins] && [llength $capture_pins]} {
        lappend queries crossing [list -from $launch_pins -to $capture_pins]
    }
}
if {$mode eq "shift"} {
    lappend queries scan [list -from $flop_clocks -to $scan_data]
}
foreach clock [all_clocks] {
    set capture_pins {}
    foreach pin [flop_pins [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]]] {
        if {[is_synchronizer $pin] && ![is_scan_input $pin]} {
            continue
        }
        if {$mode eq "shift" && [is_scan_input $pin]} {
            continue
        }
        lappend capture_pins $pin
    }
    set launch_pins [flop_pins [all_registers -clock $clock -clock_pins]]
    if {![llength $launch_pins] || ![llength $capture_pins]} {
        give_up "[get_name $clock] clocks no flip-flop"
    }
    lappend queries register_to_register [list -from $launch_pins -to $capture_pins]
}

# Run each query over every endpoint it reaches
set classes {port register_file crossing scan register_to_register}
foreach class $classes {
    set class_worst($class) ""
    set class_near($class) {}
}
foreach {class arguments} $queries {
    set path_ends [find_timing_paths -path_delay min {*}$arguments -group_path_count 1000000 -endpoint_path_count 1]
    say [format "%-20s %6d endpoints" $class [llength $path_ends]]
    foreach path_end $path_ends {
        set found [path_class $path_end]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$found ne $class} {
            give_up "the $class query returned a $found path to $endpoint"
        }
        set slack [expr {[$path_end slack] * 1e12}]
        if {$slack < $near_ps} {
            dict set class_near($class) $endpoint 1
        }
        if {$class_worst($class) eq "" || $slack < [lindex $class_worst($class) 0]} {
            set class_worst($class) [list $slack [get_full_name [get_property $path_end startpoint]] $endpoint]
        }
    }
}

# Cross-check against every endpoint's worst path
set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
say "cross-check over [llength $path_ends] endpoints"
foreach path_end $path_ends {
    set class [path_class $path_end]
    set slack [expr {[$path_end slack] * 1e12}]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$class_worst($class) eq "" || $slack < [lindex $class_worst($class) 0] - 0.001} {
        give_up [format "%s path to %s at %.2f ps is missed by the class queries" $class $endpoint $slack]
    }
    if {$slack < $near_ps && ![dict exists $class_near($class) $endpoint]} {
        give_up "$class endpoint $endpoint is missed by the class queries"
    }
}
set least ""
foreach class $classes {
    if {$class_worst($class) ne "" && ($least eq "" || [lindex $class_worst($class) 0] < $least)} {
        set least [lindex $class_worst($class) 0]
    }
}
if {abs($least - $worst) > 0.01} {
    give_up [format "the classes' worst slack %.2f ps is not the hold WNS %.2f ps" $least $worst]
}

# Write the session's figures
set result_file $out_dir/sessions/${mode}_$corner.txt
set result [open $result_file w]
puts $result "session $mode $corner [expr {[clock seconds] - $started}]"
puts $result [format "buffers %d %.3f %.3f" $hold_count $hold_area $cell_area]
dict for {name count} $hold_masters {
    puts $result "master $name $count"
}
foreach class $classes {
    if {$class eq "scan" && $mode eq "func"} {
        puts $result "class scan none"
        continue
    }
    if {$class_worst($class) eq ""} {
        give_up "no constrained hold path in the $class class"
    }
    lassign $class_worst($class) slack start end
    puts $result [format "class %s %.2f %d %s %s" $class $slack [dict size $class_near($class)] $start $end]
}
close $result
say "wrote $result_file"
