# the router's own commands and options, sourced by the layout settings of the
# engine's stages; a router that has no such command drops the line, and the
# procs return its own words or none

# The router's repairs also buffer nets over the tiles against crosstalk,
# which no sign-off limit asks for; at the engine's global route that took
# 7,600 buffers into the spine and overflowed it by 2,200 tracks.
set_signoff_parts -noise_cures 0

# clock_tree_synthesis options for a skew bound in ps, because the tree
# builder trades skew for slack unless bounded
proc router_tree_options {skew} {
  list -max_skew $skew
}

# repair_timing options so that hold repair pads only the ends under the
# margin; by default the router pads every end that meets it as well
proc router_hold_options {} {
  list -hold_missed_only
}

# overflow in tracks that an incremental global route reports in its output,
# which has no congestion table; the router prints the line only when there is
# overflow
proc router_incremental_overflow {text} {
  if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> edges tracks]} {
    return $tracks
  }
  return 0
}
