# Timing views are written from a copy of a mode's constraints with every project file that
# it sources put in place, and without set_driving_cell, because the timing model would
# otherwise count the port driver into every arc. Files outside the project, such as the
# sign-off helpers, stay sourced by name.
proc view_sdc_text {sdc} {
    set text {}
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> inner] && [file pathtype $inner] eq "relative"} {
            append text [view_sdc_text $inner]
        } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
            continue
        } elseif {[regexp {^[^#]*\mset_driving_cell\M} $line]} {
            error "$sdc: set_driving_cell inside another command can't be left out: $line"
        } else {
            append text $line \n
        }
    }
    close $channel
    return $text
}

# A view can also leave out lines of the constraints, named exactly, such as a case analysis
# that would take a test input's arcs out of the model.
proc write_view_sdc {sdc copy {dropped {}}} {
    set text [view_sdc_text $sdc]
    foreach line $dropped {
        set lines [split $text \n]
        set found [lsearch -all -exact $lines $line]
        if {[llength $found] != 1} { error "$sdc: [llength $found] lines read '$line', expected one" }
        set text [join [lreplace $lines $found $found] \n]
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
}
