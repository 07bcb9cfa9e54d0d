# Routed block figures

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file [setting BLOCK_FIGURES_ODB build/rtmr/final.odb]
set floorplan_file [setting BLOCK_FIGURES_FLOORPLAN build/rtmr/2_floorplan.odb]
set hold_limit [setting HOLD_AREA_LIMIT_PCT 8]
set slvt_limit [setting SLVT_LIMIT_PCT 28]
set start_target [setting START_UTILIZATION_PCT 54]
set start_tolerance [setting START_UTILIZATION_TOLERANCE_PCT 0.5]
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "  ok    $text"
    } else {
        puts "  FAIL  $text"
        incr ::failures
    }
}

# Sum cell areas by kind
# Fill, tap and decap cells are physical only and count in no share.
proc census {odb_file} {
    puts "block_figures: reading $odb_file"
    if {![file exists $odb_file]} {
        puts "block_figures: $odb_file is missing"
        exit 1
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $odb_file
    set block [[$database getChip] getBlock]
    set dbu [expr {double([$block getDefUnits])}]
    set figures [dict create cells 0 slvt 0 cell_area 0.0 hold_count 0 hold_area 0.0 macro_area 0.0 physical_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
            continue
        }
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $name] || [$master isFiller] || [$master isEndCap]} {
            dict set figures physical_area [expr {[dict get $figures physical_area] + $area}]
            continue
        }
        dict incr figures cells
        dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr figures slvt
        }
        if {[string match hold* [$inst getName]]} {
            dict incr figures hold_count
            dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
        }
    }
    set core [$block getCoreArea]
    dict set figures core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
    return $figures
}

# Read the routed block
set routed [census $odb_file]
if {[dict get $routed cells] == 0} {
    puts "block_figures: no standard cells in $odb_file"
    exit 1
}
set cell_area [dict get $routed cell_area]
set hold_pct [expr {100.0 * [dict get $routed hold_area] / $cell_area}]
set slvt_pct [expr {100.0 * [dict get $routed slvt] / [dict get $routed cells]}]
set routed_pct [expr {100.0 * ($cell_area + [dict get $routed macro_area]) / [dict get $routed core_area]}]
puts [format "block_figures: %d standard cells, %.1f um2, register files %.1f um2, core %.1f um2" \
    [dict get $routed cells] $cell_area [dict get $routed macro_area] [dict get $routed core_area]]
puts [format "block_figures: %d hold buffers, %.1f um2" [dict get $routed hold_count] [dict get $routed hold_area]]
puts [format "block_figures: %d SLVT cells" [dict get $routed slvt]]

# Read the floorplan for the starting utilization
set start [census $floorplan_file]
set start_pct [expr {100.0 * ([dict get $start cell_area] + [dict get $start macro_area]) / [dict get $start core_area]}]

# Judge each figure
puts "Figures"
verdict [expr {$hold_pct <= $hold_limit}] \
    [format "hold-buffer area %.2f%% of standard-cell area (at most %s%%)" $hold_pct $hold_limit]
verdict [expr {$slvt_pct <= $slvt_limit}] \
    [format "SLVT %.2f%% of cells (at most %s%%)" $slvt_pct $slvt_limit]
verdict [expr {abs($start_pct - $start_target) <= $start_tolerance}] \
    [format "starting utilization %.2f%% (%s%% within %s points)" $start_pct $start_target $start_tolerance]
puts [format "  info  routed utilization %.2f%%, cells and register files over the core" $routed_pct]

if {$failures} {
    puts "block_figures: $failures figures missed"
    exit 1
}
puts "block_figures: every figure met"
