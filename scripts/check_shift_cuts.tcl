# Shift-mode hold cut check

set root [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(SHIFT_CUTS_DB)] ? $::env(SHIFT_CUTS_DB) : "$root/build/rtmr/final.odb"}]
set sdc_file [expr {[info exists ::env(SHIFT_CUTS_SDC)] ? $::env(SHIFT_CUTS_SDC) : "$root/constraints/shift.sdc"}]
set started [clock seconds]
set failures 0

proc say {text} {
    global started
    puts [format "check_shift_cuts: \[%4d s\] %s" [expr {[clock seconds] - $started}] $text]
}

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "  ok    $text"
    } else {
        puts "  FAIL  $text"
        incr failures
    }
}

proc give_up {text} {
    say "FAIL $text"
    exit 1
}

# Read the database and the libraries
foreach file [list $database $sdc_file] {
    if {![file exists $file]} {
        give_up "$file does not exist"
    }
}
say "reading $database"
read_db $database
set block [ord::get_db_block]
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists ::env(SRAM_MASTER)]} {
    set ::env(SRAM_MASTER) fakeregfile_128x64
}
# Mismatched arcs between the kit's FF and SS views are reported by the
# flow's own runs, so they are muted here.
suppress_message STA 1111
suppress_message STA 1140
source $root/flow/libraries.tcl

# Record each hold-only false path as the SDC makes it
# The SDC's own object queries are kept, so the check sees exactly the
# objects that the cuts match.
set hold_cuts {}
proc record_cut {command operation} {
    set arguments [lrange $command 1 end]
    if {"-hold" in $arguments} {
        lappend ::hold_cuts $arguments
    }
}
trace add execution ::sta::set_false_path enter record_cut
say "reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
    give_up "the SDC cannot be read: $message"
}
say "[llength $hold_cuts] hold-only false paths"
if {[llength $hold_cuts] == 0} {
    give_up "the SDC makes no hold-only false path"
}

# Walk back from a net through buffers to a port or another driver
set source_of_net [dict create]
proc net_source {net} {
    global source_of_net
    set start [$net getName]
    if {[dict exists $source_of_net $start]} {
        return [dict get $source_of_net $start]
    }
    set seen {}
    set found ""
    while {$found eq ""} {
        if {[$net getId] in $seen} {
            set found "a loop at [$net getName]"
            break
        }
        lappend seen [$net getId]
        foreach bterm [$net getBTerms] {
            set found "port [$bterm getName]"
        }
        if {$found ne ""} {
            break
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            set found "[llength $drivers] drivers on [$net getName]"
            break
        }
        set inst [[lindex $drivers 0] getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $cell]} {
            set found "$cell [$inst getName]"
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            set found "an open input on [$inst getName]"
        }
    }
    dict set source_of_net $start $found
    return $found
}

# Check one endpoint pin: the D input of a scan flop whose SE comes from scan_en
proc endpoint_problem {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set cell [[$inst getMaster] getName]
    if {![regexp {^SDF[HL]x} $cell]} {
        return "$cell is not a scan flip-flop"
    }
    if {[get_property $pin lib_pin_name] ne "D"} {
        return "pin [get_property $pin lib_pin_name] is not the functional input D"
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
        return "SE is open"
    }
    set source [net_source [$enable getNet]]
    if {$source ne "port scan_en"} {
        return "SE is driven from $source"
    }
    return ""
}

# Check every cut
set number 0
foreach cut $hold_cuts {
    incr number
    set endpoints {}
    set starts 0
    set other_keys {}
    for {set index 0} {$index < [llength $cut]} {incr index} {
        set key [lindex $cut $index]
        switch -- $key {
            -hold {}
            -to {
                set value [lindex $cut [incr index]]
                foreach object $value {
                    switch [sta::object_type $object] {
                        Pin {
                            lappend endpoints $object
                        }
                        Instance {
                            foreach pin [get_pins -of_objects $object -filter "direction == input"] {
                                if {![get_property $pin is_clock]} {
                                    lappend endpoints $pin
                                }
                            }
                        }
                        default {
                            lappend other_keys "-to [sta::object_type $object]"
                        }
                    }
                }
                if {[llength $value] == 0} {
                    lappend other_keys "an empty -to"
                }
            }
            -from {
                set value [lindex $cut [incr index]]
                set starts [expr {$starts + [llength $value]}]
                if {[llength $value] == 0} {
                    lappend other_keys "an empty -from"
                }
            }
            default {
                lappend other_keys $key
            }
        }
    }
    say "cut $number: [llength $endpoints] endpoint pins, $starts start objects"
    set found [expr {[llength $other_keys] ? " (found [join $other_keys {, }])" : ""}]
    verdict [expr {[llength $other_keys] == 0}] "cut $number has non-empty -from and -to lists only$found"
    verdict [expr {[llength $endpoints] > 0}] "cut $number matches [llength $endpoints] endpoint pins (at least 1)"

    set problems {}
    set cells [dict create]
    foreach pin $endpoints {
        set problem [endpoint_problem $pin]
        if {$problem ne ""} {
            lappend problems "[get_full_name $pin]: $problem"
        } else {
            dict incr cells [get_property [$pin instance] ref_name]
        }
    }
    set kinds {}
    dict for {cell count} $cells {
        lappend kinds "$count $cell"
    }
    set kinds [expr {[llength $kinds] ? " ([join $kinds {, }])" : ""}]
    verdict [expr {[llength $problems] == 0}] \
        "cut $number: [expr {[llength $endpoints] - [llength $problems]}] of [llength $endpoints] endpoints are D of a scan flip-flop with SE from scan_en$kinds"
    foreach problem [lrange $problems 0 9] {
        puts "        $problem"
    }
    if {[llength $problems] > 10} {
        puts "        and [expr {[llength $problems] - 10}] more"
    }
}

if {$failures} {
    say "FAIL, $failures checks failed"
    exit 1
}
say "PASS"
