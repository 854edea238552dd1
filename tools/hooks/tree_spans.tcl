# ----------------------------------------------------------------------------
# tree_spans.tcl
# Cluster span of the tree chosen by trial builds
# ----------------------------------------------------------------------------

set best_span    {}
set best_arrival {}
foreach span $::tree_cluster_spans {
    begin_trial
    build_tree $span
    set arrival [latest_arrival]
    end_trial -undo
    puts [format "CTS trial span_um %6.1f  latest_ns %6.3f" $span $arrival]
    if {$best_arrival eq "" || $arrival < $best_arrival} {
        set best_span    $span
        set best_arrival $arrival
    }
}
set ::tree_cluster_span $best_span
puts [format "CTS span_um %6.1f" $best_span]
