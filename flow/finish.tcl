set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/eco.odb

# FILL
# Plain fill only, since IHP's decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_placement

# The stage's own database is the final one, written first: make compares the
# stage's database with its input stamp and with the final files, and a copy
# would keep the source's time cut to the whole second, older than the stamp
# when the stage ends within the second that it started.
write_db $build_dir/finish.odb
save_stage final

# GDS
# The cells, SRAMs and partitions are merged from their own GDS by KLayout.
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
    lappend cell_gds $sram_dir/gds/$master.gds
}
foreach block $block_masters {
    lappend cell_gds $::env(BLOCK_VIEWS)/$block.gds
}
# KLayout takes relative LEF paths from the DEF's folder, so every path is made absolute.
set lefs [lmap path [concat $tech_lef $cell_lef $macro_lefs] {file normalize $path}]
set cell_gds [lmap path $cell_gds {file normalize $path}]
exec klayout -zz -r $flow_dir/merge_gds.py -rd def_file=$build_dir/final.def \
    -rd lefs=[join $lefs] -rd gds=[join $cell_gds] \
    -rd layer_map=$platform_dir/sg13g2.map -rd out=$build_dir/final.gds >@ stdout 2>@ stderr
