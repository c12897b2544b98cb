# Setup repair at the top's global route by threshold swap
#
# At the top, global-route parasitics read setup about 200 ps worse than the
# placement estimates that the tree stage repairs against: 892 endpoints
# failed at slow after the tree stage had met timing (r21). repair_timing on
# the routed estimates, with the global route open for incremental changes,
# reported no step in 16 minutes with buffering and in 21 minutes with sizing
# alone before it was stopped (r21; r13 ran an hour). A cell's SLVT twin has
# the same footprint and pins, so swapping it moves nothing and leaves the
# global route as it is.
#
# Each round takes the worst path to every failing endpoint and moves each
# combinational cell on it from RVT or LVT to SLVT. Flip-flops and the clock
# network are left alone. The rounds stop when no endpoint fails or nothing is
# left to swap. On r21's global route before hold repair it took setup at
# slow from -210.2 to +0.1 ps in four rounds with 3,253 cells swapped, and on
# r20's finished global route from -154.7 to -24.0 ps with 3,189; either way
# about 7% of the top's own cells end in SLVT (the limit is 25% over the
# hierarchy). What it cannot mend is a path whose cells are all SLVT already,
# where the miss is the clock's.

proc vt_swap_failing {rounds} {
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
        if {[llength $ends] == 0} break
        set seen [dict create]
        set swapped 0
        foreach end $ends {
            # The path's pins run from the endpoint back to the clock's source:
            # the data path ends at the first register, macro or port.
            foreach pin [lrange [[$end path] pins] 1 end] {
                set inst [$pin instance]
                if {$inst eq "NULL"} break
                set name [get_full_name $inst]
                set dbinst [$block findInst $name]
                if {$dbinst eq "NULL"} break
                set master [$dbinst getMaster]
                if {[$master isSequential] || [$master isBlock]} break
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set cell [get_name [$inst cell]]
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base vt]} continue
                set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
                if {[llength $twin] == 0} continue
                replace_cell $inst [lindex $twin 0]
                incr swapped
            }
        }
        incr total $swapped
        puts [format "vt swap round %d: %d failing endpoints, %d cells to SLVT, worst setup slack %s ps" \
            $round [llength $ends] $swapped [sta::format_time [sta::worst_slack_cmd max] 1]]
        if {$swapped == 0} break
    }
    puts "vt swap: $total cells to SLVT"
    return $total
}
