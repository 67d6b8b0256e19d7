# ============================================================================
# flat_timing.tcl
# Fan-in and fan-out commands under the router's names
# ============================================================================

# The router names the timer's all_fanout and all_fanin get_fanout and
# get_fanin, with the same options.
proc all_fanout {args} {
    get_fanout {*}$args
}

proc all_fanin {args} {
    get_fanin {*}$args
}
