# ----------------------------------------------------------------------------
# tree_spans.tcl
# Cluster span of the tree chosen by trial builds
# ----------------------------------------------------------------------------

# The span with the earliest last arrival is kept. With tree_latest_limit set,
# the widest span whose last arrival stays under it is kept instead, since
# wider clusters take fewer buffers, and the earliest only if none does.
set arrivals [dict create]
foreach span $::tree_cluster_spans {
    begin_trial
    build_tree $span
    set arrival [latest_arrival]
    end_trial -undo
    puts [format "CTS trial span_um %6.1f  latest_ns %6.3f" $span $arrival]
    dict set arrivals $span $arrival
}

set best_span {}
if {[info exists ::tree_latest_limit] && $::tree_latest_limit ne ""} {
    dict for {span arrival} $arrivals {
        if {$arrival <= $::tree_latest_limit && ($best_span eq "" || $span > $best_span)} {
            set best_span $span
        }
    }
}
if {$best_span eq ""} {
    dict for {span arrival} $arrivals {
        if {$best_span eq "" || $arrival < [dict get $arrivals $best_span]} {
            set best_span $span
        }
    }
}
set ::tree_cluster_span $best_span
puts [format "CTS span_um %6.1f" $best_span]
