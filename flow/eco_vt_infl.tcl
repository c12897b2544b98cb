# The top's last ECO step, on the second round's routed layout: pins whose slew
# still passes the limit at slow get a stronger driver by threshold swap. A
# cell's SLVT twin has the same footprint and pins, so nothing moves, no wire
# changes and the SPEF stays valid; only the GDS is streamed again.
#
# After r21's second round the flow's report had two pins over 320 ps at slow
# (332.2 and 321.0 ps), and a third reroute of the round's kind would take
# over an hour for them.

source flow/common.tcl
source flow/reports.tcl
source flow/stages.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

set ::clock_tree_built 1
load_design $out/final.odb $sdc
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}

# Slew violators at every corner, from the checker's own report
proc slew_violators {} {
    set file [file join $::reports eco_vt_slew.txt]
    report_check_types -max_slew -violators > $file
    set pins {}
    set text [read [set handle [open $file]]][close $handle]
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|Pin |-+$)} $line]} continue
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        error "eco vt: line not understood in the slew report: $line"
    }
    return [lsort -unique $pins]
}

# The driver of a pin's net, as a database instance, or "" for a port
proc net_driver {pin_name} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} {
        return [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        return [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
    }
    return ""
}

set swapped {}
for {set round 1} {$round <= 4} {incr round} {
    set violators [slew_violators]
    puts "eco vt round $round: [llength $violators] pins over their slew limit"
    if {![llength $violators]} break
    set count 0
    foreach pin $violators {
        set inst [net_driver $pin]
        if {$inst eq "" || $inst eq "NULL"} {
            puts "eco vt: $pin is driven by a port; left as it is"
            continue
        }
        set cell [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base vt]} {
            puts "eco vt: $pin is driven by [$inst getName] ($cell), which has no faster twin"
            continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {![llength $twin]} continue
        replace_cell [get_cells [$inst getName]] [lindex $twin 0]
        dict set swapped [$inst getName] $cell
        puts "eco vt: $pin, driver [$inst getName] $cell to SLVT"
        incr count
    }
    if {!$count} break
}

# A swap speeds the paths through the cell: any swapped cell whose output
# then misses hold at some corner goes back
dict for {name cell} $swapped {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
        if {[string is double -strict $slack] && $slack < 0} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
            puts "eco vt: $name back to $cell, hold slack [format %.1f $slack] ps"
        }
    }
}
puts "eco vt: [dict size $swapped] cells to SLVT"

check_placement
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
stage_reports eco_vt
