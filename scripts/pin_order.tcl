# PHY-side pin order

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting PIN_ORDER_ODB build/rtmr/final.odb]
set rst_file [setting PIN_ORDER_RST doc/pin_order.rst]

proc give_up {text} {
    puts "pin_order: FAIL $text"
    exit 1
}

proc bits {name width} {
    set names {}
    for {set index 0} {$index < $width} {incr index} {
        lappend names "$name\[$index\]"
    }
    return $names
}

# List the ports of each edge
set expected_edge [dict create]
foreach lane {0 1 2 3} {
    foreach port [concat [bits rx_data$lane 112] rx_clk$lane rx_rst_n$lane] {
        dict set expected_edge $port west
    }
    foreach port [concat [bits tx_data$lane 112] tx_valid$lane tx_ready$lane] {
        dict set expected_edge $port east
    }
}
set axi_fields {awvalid awready {awaddr 12} wvalid wready {wdata 32} {wstrb 4} bvalid bready {bresp 2}
    arvalid arready {araddr 12} rvalid rready {rdata 32} {rresp 2}}
foreach field $axi_fields {
    if {[llength $field] == 2} {
        set ports [bits s_axi_[lindex $field 0] [lindex $field 1]]
    } else {
        set ports [list s_axi_$field]
    }
    foreach port $ports {
        dict set expected_edge $port north
    }
}
foreach port [concat core_clk axi_clk core_rst_n axi_rst_n scan_en [bits scan_in 16] [bits scan_out 16]] {
    dict set expected_edge $port north
}

# Read the database
if {![file exists $odb_file]} {
    give_up "$odb_file does not exist"
}
puts "pin_order: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
puts [format "pin_order: die %.3f um by %.3f um" $die_width $die_height]

# Find each pin and its edge
set rows [dict create west {} east {} north {}]
set failures 0
set found {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $expected_edge $port]} {
        puts "pin_order: $port is not a port of the west, east or north edge"
        incr failures
        continue
    }
    lappend found $port
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        puts "pin_order: $port has no pin"
        incr failures
        continue
    }
    if {[llength $pins] > 1} {
        puts "pin_order: $port has [llength $pins] pins"
        incr failures
        continue
    }
    set pin [lindex $pins 0]
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    set x [expr {[$box xMin] + [$box dx] / 2.0}]
    set y [expr {[$box yMin] + [$box dy] / 2.0}]
    set edges {}
    if {[$box xMin] == [$die xMin]} {
        lappend edges west
    }
    if {[$box xMax] == [$die xMax]} {
        lappend edges east
    }
    if {[$box yMax] == [$die yMax]} {
        lappend edges north
    }
    if {[$box yMin] == [$die yMin]} {
        lappend edges south
    }
    set edge [dict get $expected_edge $port]
    if {$edges ne [list $edge]} {
        puts [format "pin_order: %s at (%.3f, %.3f) lies on {%s}, not on the %s edge" \
            $port [expr {$x / $dbu}] [expr {$y / $dbu}] $edges $edge]
        incr failures
        continue
    }
    dict lappend rows $edge [list $port $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach port [dict keys $expected_edge] {
    if {$port ni $found} {
        puts "pin_order: $port has no pin"
        incr failures
    }
}
if {$failures} {
    give_up "$failures ports missing or misplaced, $rst_file not written"
}

# Name the lane, bit and interface of a port
proc lane_and_bit {port} {
    if {[regexp {^[a-z_]+?(\d)\[(\d+)\]$} $port -> lane bit]} {
        return [list $lane $bit]
    }
    if {[regexp {^[a-z_]+?(\d)$} $port -> lane]} {
        return [list $lane ""]
    }
    give_up "$port has no lane number"
}

proc interface_and_bit {port} {
    regexp {\[(\d+)\]$} $port -> bit
    if {![info exists bit]} {
        set bit ""
    }
    switch -glob $port {
        s_axi_* { return [list AXI $bit] }
        *_clk { return [list clock $bit] }
        *_rst_n { return [list reset $bit] }
        scan_* { return [list scan $bit] }
    }
    give_up "$port belongs to no north interface"
}

# Format a simple reStructuredText table
proc simple_table {heads rows} {
    set widths {}
    foreach head $heads {
        lappend widths [string length $head]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set lines [list [join $rule "  "]]
    foreach line [list $heads rule {*}$rows] {
        if {$line eq "rule"} {
            lappend lines [join $rule "  "]
            continue
        }
        set cells {}
        foreach cell $line width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines [join $rule "  "]
    return [join $lines "\n"]
}

# Build the three tables
set lane_heads {Port Lane Bit Layer {x (um)} {y (um)}}
foreach edge {west east} {
    set table_rows {}
    foreach row [lsort -real -index 3 [dict get $rows $edge]] {
        lassign $row port layer x y
        lassign [lane_and_bit $port] lane bit
        lappend table_rows [list "``$port``" $lane $bit $layer [format %.3f $x] [format %.3f $y]]
    }
    set table($edge) [simple_table $lane_heads $table_rows]
    set count($edge) [llength $table_rows]
}
set table_rows {}
foreach row [lsort -real -index 2 [dict get $rows north]] {
    lassign $row port layer x y
    lassign [interface_and_bit $port] interface bit
    lappend table_rows [list "``$port``" $interface $bit $layer [format %.3f $x] [format %.3f $y]]
}
set table(north) [simple_table {Port Interface Bit Layer {x (um)} {y (um)}} $table_rows]
set count(north) [llength $table_rows]

# Write the document
set text [list \
    ".. Generated by scripts/pin_order.tcl from $odb_file. Do not edit by hand." \
    "" \
    "Catboat-RTMR pin order" \
    "======================" \
    "" \
    "This page is generated by ``scripts/pin_order.tcl`` from ``$odb_file``." \
    "Regenerate it from the routed database rather than editing it." \
    "" \
    [format "``rtmr`` has %d signal pins on a die %.3f um wide and %.3f um tall." \
        [expr {$count(west) + $count(east) + $count(north)}] $die_width $die_height] \
    "The receive lanes enter on the west edge, the transmit lanes leave on the east" \
    "edge, and the management, clock, reset and scan pins stand on the north edge." \
    "Coordinates are pin centres in um from the south-west corner of the die." \
    "" \
    "West edge (receive)" \
    "-------------------" \
    "" \
    "The $count(west) receive pins are listed from south to north." \
    "" \
    $table(west) \
    "" \
    "East edge (transmit)" \
    "--------------------" \
    "" \
    "The $count(east) transmit pins are listed from south to north." \
    "" \
    $table(east) \
    "" \
    "North edge" \
    "----------" \
    "" \
    "The $count(north) management, clock, reset and scan pins are listed from west to east." \
    "" \
    $table(north) \
    ""]
file mkdir [file dirname $rst_file]
set output [open $rst_file.tmp w]
puts -nonewline $output [join $text "\n"]
close $output
file rename -force $rst_file.tmp $rst_file
puts "pin_order: wrote $rst_file with $count(west) west, $count(east) east and $count(north) north pins"
