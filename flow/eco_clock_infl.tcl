# infl: the clock tree mended on the finished layout, ahead of the ECO's repairs
# Sourced by flow/eco.tcl at the top, with the finished layout's parasitics read
# for each corner. Arrivals are taken at the slow corner, at each register's
# and SRAM's clock pin; a lane counts its pin's arrival plus the middle of its
# view's clock-tree paths.
#
# r16 at slow, from its SPEF read back: the tree's last buffers spread from 349
# to 626 ps, and sign-off's flat figures put the top's registers at 469 to
# 748 ps and the lanes' at 579 to 661 ps. Three causes were found:
# - the tree builder's own delay buffers (delaybuf_*) ahead of the stitcher's
#   clock gates: the gated registers of g_partial, g_queue and g_recent
#   arrived at 640 to 750 ps, against a median of about 520 ps for the
#   registers on the register tree. The builder balanced them on its own
#   estimates; routed, they came out late by more than the delays put in.
# - the three delay buffers that the tree stage put ahead of the lane split,
#   from the lanes' views, which read the lanes' insertion some 60 ps low (see
#   flow/abstract.tcl).
# - each SRAM's clock buffer hung on the input net of the nearest leaf, which
#   lengthened that net: the nine leaves under the history SRAMs' buffers had
#   0.41 to 0.47 ns of input slew at sign-off.
# A delay buffer is taken out where every register below it is later than the
# top's median by more than the buffer's own delay, so that none ends up
# earlier than the median; an SRAM's buffer moves to the level above its leaf.

set eco_block [ord::get_db_block]
set eco_corner slow

# Late arrival of clk's rising edge at one STA pin, in ps, or "" if none
proc eco_clk_arrival {pin} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock corner edge
        if {$clock eq "clk" && $corner eq $::eco_corner && $edge eq "rise"} { return [expr {$time * 1e12}] }
    }
    return ""
}

# Middle of a lane's clock-tree paths in its view at the corner, in ps
proc eco_lane_mid {cell} {
    foreach view $::env(BLOCK_LIBS) {
        if {![string match */${cell}_$::eco_corner.lib $view]} continue
        set text [read [set handle [open $view]]][close $handle]
        if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> latest]
            && [regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> earliest]} {
            return [expr {($latest + $earliest) / 2.0}]
        }
    }
    error "eco: no clock-tree paths for $cell at $::eco_corner"
}

# Every clock sink's arrival, keyed by its instance: registers, SRAMs and lanes
proc eco_sink_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set time [eco_clk_arrival $pin]
        if {$time eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "infl_lane"} {
            set time [expr {$time + [eco_lane_mid infl_lane]}]
        }
        dict set arrivals [$inst getName] $time
    }
    return $arrivals
}

proc eco_output {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}
proc eco_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}

# The sinks (registers, SRAMs, lanes) below a tree cell, through buffers,
# inverters and clock gates
proc eco_sinks_below {inst} {
    set found {}
    set work [list $inst]
    while {[llength $work]} {
        set cell [lindex $work 0]
        set work [lrange $work 1 end]
        set out [eco_output $cell]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
                lappend work $load
            } else {
                lappend found [$load getName]
            }
        }
    }
    return $found
}

proc eco_median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Pin-to-pin delay of a buffer at the corner, in ps
proc eco_buffer_delay {inst} {
    set in [get_pins "[$inst getName]/[[[eco_input $inst] getMTerm] getName]"]
    set out [get_pins "[$inst getName]/[[[eco_output $inst] getMTerm] getName]"]
    return [expr {[eco_clk_arrival $out] - [eco_clk_arrival $in]}]
}

set arrivals [eco_sink_arrivals]
set top_times {}
set lane_times {}
dict for {name time} $arrivals {
    if {[[[$eco_block findInst $name] getMaster] getName] eq "infl_lane"} {
        lappend lane_times $time
    } else {
        lappend top_times $time
    }
}
set reference [eco_median $top_times]
puts [format "eco clock: %d top sinks %.1f to %.1f ps, median %.1f; lanes %.1f to %.1f ps at %s" \
    [llength $top_times] [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] $reference \
    [tcl::mathfunc::min {*}$lane_times] [tcl::mathfunc::max {*}$lane_times] $eco_corner]

# Delay buffers, the builder's and the tree stage's, from the root down
set delays {}
foreach inst [$eco_block getInsts] {
    if {![regexp {^(delaybuf_[0-9]+_clk|clk_delay_[0-9]+)$} [$inst getName]]} continue
    set in [get_pins "[$inst getName]/A"]
    lappend delays [list [eco_clk_arrival $in] $inst]
}
set removed {}
set saved {}
foreach entry [lsort -real -index 0 $delays] {
    set inst [lindex $entry 1]
    set delay [eco_buffer_delay $inst]
    set sinks [eco_sinks_below $inst]
    if {![llength $sinks]} continue
    # Dummy loads of the builder (clkload*) have no arrival of their own
    set sinks [lmap sink $sinks { if {![dict exists $arrivals $sink]} continue; set sink }]
    if {![llength $sinks]} continue
    set earliest 1e9
    foreach sink $sinks {
        set time [expr {[dict get $arrivals $sink] - ([dict exists $saved $sink] ? [dict get $saved $sink] : 0.0)}]
        set earliest [expr {min($earliest, $time)}]
    }
    if {$earliest - $reference < $delay} continue
    foreach sink $sinks {
        dict set saved $sink [expr {([dict exists $saved $sink] ? [dict get $saved $sink] : 0.0) + $delay}]
    }
    puts [format "eco clock: %s out (%.1f ps; %d sinks, the earliest %.1f ps after the median)" \
        [$inst getName] $delay [llength $sinks] [expr {$earliest - $reference}]]
    lappend removed [$inst getName]
}
# Each is taken out in the database: its loads join its input net, and it and its output net
# are destroyed (remove_buffers with no names would strip every buffer).
foreach name $removed {
    set inst [$eco_block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "eco clock: [llength $removed] delay buffers out"

# SRAM clock buffers one level up
# Each SRAM's buffer (clkbuf_sram_*) stays beside the SRAM and now takes its
# clock from a new buffer beside the driver of its input net, on that
# driver's own input. The SRAM keeps the leaves' depth, and the leaf net it
# hung on keeps its own length.
# Since 578a0ca the tree stage feeds them so itself, under the same names
# (clkbuf_sram_*_feed): a buffer already fed by one, and the feeds
# themselves, are left as they are (the first run of r21 stopped on the name).
set moved 0
set fed 0
foreach inst [$eco_block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]] || [string match *_feed [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match *_feed [$driver getName]]} {
        incr fed
        continue
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    # Names without the escaped brackets of the SRAMs' own, which the
    # placer's padding command cannot look up
    set feed_name [regsub -all {[][\\]+} [$inst getName] _]_feed
    set feed [odb::dbInst_create $eco_block [$inst getMaster] $feed_name]
    lassign [$driver getLocation] x y
    $feed setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect $upper
    set net [odb::dbNet_create $eco_block ${feed_name}_net]
    $net setSigType CLOCK
    [$feed findITerm Y] connect $net
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    incr moved
}
puts "eco clock: $moved SRAM clock buffers fed from one level up, $fed fed so by the tree stage"
