source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# A scan twin has two more pins than its flop, so the master cannot be swapped
# in place. Each flop is rebuilt under its own name, on the same nets and in
# the same region, and its scan enable joins the scan_en port.
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set region [$inst getRegion]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    if {$region ne "NULL"} {
        $region addInst $twin
    }
    incr swapped
}
puts "$swapped flops swapped for scan flops"

save_stage scan_swap
