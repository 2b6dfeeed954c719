read_db $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)

# cells without function (fill, decap, well taps, end caps, antenna diodes), by LEF class
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd $folder/${level}_physical.v
write_verilog -remove_cells $physical $folder/$level.v

# each mode's constraints with the project's sourced files in place
proc flattened {file} {
    set text {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text "# $inner\n" [flattened $inner]
        } else {
            append text $line \n
        }
    }
    close $channel
    return $text
}
foreach mode {func shift} {
    set channel [open $folder/${level}_$mode.sdc w]
    puts -nonewline $channel [flattened constraints/$level/$mode.sdc]
    close $channel
}
