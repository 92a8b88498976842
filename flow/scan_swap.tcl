# ============================================================================
# scan_swap.tcl    Replace every flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}
set scan_master [dict create]
foreach {plain scan} $scan_pairs {
    dict set scan_master $plain [$db findMaster $scan]
}

# Listed first, because the swap destroys instances
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_master [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# The masters differ in pin count, so each flop is rebuilt under its own name.
# Until the chains are stitched after placement, scan data is tied to the
# flop's own output, so a shift holds every flop and needs no tie cells,
# which the placer would otherwise buffer and multiply.
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set new_master [dict get $scan_master [[$inst getMaster] getName]]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block ${name}_scan_hold]
        [$scan_flop findITerm Q] connect [dict get $pins Q]
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $pins Q]
    incr swapped
}

puts "scan: $swapped flops swapped"
