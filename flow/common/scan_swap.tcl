# ============================================================================
# scan_swap.tcl : replace flip-flops by their scan twins
# ============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The scan twin has two more pins, so the instance is made anew under the
# same name. Until the chains are stitched by location after placement, each
# scan input reads the functional data input, which adds no new path.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    odb::dbInst_destroy $inst
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master]]
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $connections D]
    incr swapped
}

puts "Scan swap: $swapped flip-flops replaced by scan flip-flops"
