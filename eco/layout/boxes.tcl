source [file join [file dirname [file normalize [info script]]] common.tcl]

# CELL BOXES
# One line a cell for the picture: release cell, new cell or macro, and its
# box in database units. Fill and decap cells are left out.
read_db $eco_dir/$::env(ECO_PICTURE_STAGE).odb
set block [ord::get_db_block]
set new_names [dict create]
if {[file exists $eco_dir/reports/added_cells.txt]} {
    set file [open $eco_dir/reports/added_cells.txt]
    foreach name [split [read -nonewline $file] \n] {
        dict set new_names $name 1
    }
    close $file
}
file mkdir $eco_dir/pictures
set out [open $eco_dir/pictures/$::env(ECO_PICTURE_STAGE).boxes w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "$eco_prefix*" [$inst getName]] || [dict exists $new_names [$inst getName]]} {
        set kind new
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
