# Spare cells for metal-only fixes, in groups named spare_GG_ROLE_N. Every input of a group
# is tied to the group's own TIELO, every output stays open, and the cells and tie nets are
# dont-touch, so that no repair, resizing or buffering step takes or changes them. They are
# placed before the level's last legalization and fixed after it with fix_spares.

# role, count and cell of a group, with the clock gate added to even groups only
proc spare_mix {scale} {
    list nand2 [expr {2 * $scale}] NAND2x1 \
        nor2 [expr {2 * $scale}] NOR2x1 \
        inv [expr {2 * $scale}] INVx1 \
        aoi21 $scale AOI21x1 \
        oai21 $scale OAI21x1 \
        select $scale AO22x1 \
        buffer $scale BUFx2 \
        flop $scale SDFHx1 \
        tie_high 1 TIEHIx1
}

# one group with its lower-left corner near x y (dbu), its cells side by side in rows of at
# most the width given, around any fixed cell such as a tap
proc add_spare_group {block index x y scale width} {
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    # SLVT, so that a fix costs a late path the least time: one two-input spare with 20 um
    # of wire on each side takes 32 ps at SS, against 46 ps in LVT and 61 ps in RVT, and this
    # sets the setup floor that power recovery keeps (doc/plan.rst, Power)
    set vt SL
    set group [format spare_%02d $index]
    set mix [spare_mix $scale]
    if {$index % 2 == 0} {
        lappend mix gate 1 ICGx1
    }

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] ${group}_tie_low_0]
    set tie_net [odb::dbNet_create $block ${group}_tie_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {role count cell} $mix {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "no master ${cell}_ASAP7_75t_$vt for the spare groups"
        }
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block $master ${group}_${role}_$number]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }
    }

    # fixed cells near the group, by row
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [string match ${group}_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x - $width || [$box xMin] > $x + 2 * $width} continue
        for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
            dict lappend taken $row_y [list [$box xMin] [$box xMax]]
        }
    }

    set rows [dict create]
    foreach row [$block getRows] {
        dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set left $x
    set bottom $y
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        while 1 {
            if {$left + $cell_width - $x > $width} {
                set left $x
                incr bottom $row_height
            }
            if {![dict exists $rows $bottom]} {
                error "spare group $group runs out of rows at [expr {double($bottom) / [$block getDbUnitsPerMicron]}] um"
            }
            set clash 0
            if {[dict exists $taken $bottom]} {
                foreach span [dict get $taken $bottom] {
                    if {[lindex $span 0] < $left + $cell_width && [lindex $span 1] > $left} {
                        set clash [lindex $span 1]
                    }
                }
            }
            if {!$clash} break
            set left [expr {$x + (($clash - $x + $site_width - 1) / $site_width) * $site_width}]
        }
        $inst setOrient [dict get $rows $bottom]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        incr left $cell_width
    }
    return $cells
}

proc hold_spares {} {
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
}

# after legalization: each spare keeps its site, and the count and area are printed
proc fix_spares {block} {
    set count 0
    set area 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr count
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "spares: %d cells, %.2f um2" $count [expr {double($area) / $dbu / $dbu}]]
    return $count
}
