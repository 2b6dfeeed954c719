# Power recovery by threshold voltage on a routed database: LVT and SLVT cells go to their RVT
# twin, which has the same footprint and pins, 5% less input capacitance and 5 to 15% less
# internal power, so no wire changes. Cells are taken from the most slack down, and a swap is
# taken back when the worst setup slack through the cell falls under the floor. Other paths
# only gain, since the cell's inputs load their drivers less.
# Clock tree cells, clock gates and spares keep their flavor.

proc setup_slack_ps {inst_name} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_vt {floor} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # candidates with their slack before any swap
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} continue
        if {[regexp {^(spare_|clkbuf|clkload|cts_)} $name]} continue
        if {[regexp {^(ICG|FILLER|TAPCELL|DECAP|TIE)} $master] || [$inst isDoNotTouch]} continue
        set twin [$db findMaster ${stem}R]
        if {$twin eq "NULL"} continue
        set slack [setup_slack_ps $name]
        if {$slack < $floor} continue
        lappend candidates [list $inst $twin $slack]
    }

    set swapped 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate inst twin
        set old [$inst getMaster]
        $inst swapMaster $twin
        if {[setup_slack_ps [$inst getName]] < $floor} {
            $inst swapMaster $old
            incr kept
        } else {
            incr swapped
        }
    }
    puts [format "vt recovery: %d of %d LVT and SLVT cells to RVT, %d kept, setup floor %.1f ps" \
        $swapped [llength $candidates] $kept $floor]
}
