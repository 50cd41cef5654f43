source [file join [file dirname [info script]] common.tcl]

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $build_dir/$stage.def

set picture_dir $build_dir/pictures
file mkdir $picture_dir

# PICTURES
# Display options stay set from one picture to the next, so each names all
# that it changes.
set everything [list {{Layers/*} true} {{Instances/StdCells/*} true} {{Nets/Signal} true}]
proc picture {name options} {
    set arguments {}
    foreach option $options {
        lappend arguments -display_option $option
    }
    save_image -width 2400 {*}$arguments {*}$::area $::picture_dir/$name.png
}

set area {}
picture $stage $everything
picture ${stage}_cells [concat $everything [list {{Layers/*} false}]]
picture ${stage}_grid [concat $everything [list {{Instances/StdCells/*} false} {{Nets/Signal} false}]]

# CENTRE OF THE BAND
# The strip is too long to show the tracker and history SRAMs at full width.
if {[llength $block_masters]} {
    set die [[ord::get_db_block] getDieArea]
    set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
    set height [ord::dbu_to_microns [$die yMax]]
    set area [list -area [list [expr {$centre - 1000}] 0 [expr {$centre + 1000}] [expr {$height / 2}]]]
    picture ${stage}_centre [concat $everything [list {{Layers/*} false}]]
}
