# Catboat-RTMR routed wire list for streaming

set out_dir $::env(RTMR_OUT)
read_db $out_dir/final.odb
set block [ord::get_db_block]

# List every signal wire rectangle
set list_file [open $::env(BACKEND_SCRATCH)/final_wires.txt w]
puts $list_file [$block getDefUnits]
set count 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            puts $list_file "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            incr count
        }
    }
}
close $list_file
puts "wires: listed $count wire rectangles"
