# Cell names of the released database

read_db $::env(RTMR_OUT)/final.odb
set names [open build/eco/present.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $names [$inst getName]
}
close $names
