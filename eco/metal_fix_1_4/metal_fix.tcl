source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ENGINE_BASE_DB)
source [file join [file dirname [info script]] metal_fix_connect.tcl]

# the routing session gives the touched nets their new wires on the fix's layers only
set results $::env(ENGINE_RESULTS)
set stage $::env(METAL_FIX_STAGE)
set channel [open $results/${stage}.nets w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "metal fix: [llength $connections] pins connected, [llength $created] nets created, [dict size $touched] nets to route"
write_def $results/${stage}.unrouted.def
