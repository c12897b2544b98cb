# The top's final database from its final DEF, with the lane's final views
#
# The top's database carries the lane's LEF from its first stage, the early
# view from the lane's finish stage (build/infl_lane/early). The lane's ECO
# then added metal at its east edge, and its final view's obstructions reach
# 111.989 um where the early view's stop at 111.587 um; sign-off compares the
# lane master in the top's database with the final view and found twelve
# layers different (r21). A database object's master cannot be edited once
# read, so the database is built again from the DEF, with the final LEF.
# The DEF holds the placement, the wiring, the non-default rules, the power
# grid and the regions; the global-route guides, which nothing after this
# step uses, are not kept. The DEF is written again without the third ECO
# round's obstructions, and the GDS is streamed from it.

source flow/common.tcl
source flow/reports.tcl
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

read_def $out/final.def
set block [ord::get_db_block]
set lane [[ord::get_db] findMaster infl_lane]
set lef_lib [$lane getLib]
puts "relink: infl_lane from [$lef_lib getName], [llength [$lane getObstructions]] obstruction shapes"
# Every instance and net of the DEF is in the block
set text [read [set handle [open $out/final.def]]][close $handle]
regexp {\nCOMPONENTS (\d+) ;} $text -> components
regexp {\nNETS (\d+) ;} $text -> nets
regexp {\nSPECIALNETS (\d+) ;} $text -> special
incr nets $special
# A supply net that also has a regular connection stands in both sections
# and is one net of the block: on r25's layout VDD and VSS list one buffer's
# pins (place15266) among their regular connections.
set specials_start [string first "\nSPECIALNETS " $text]
set specials_end [string first "\nEND SPECIALNETS" $text]
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set regular [string range $text $nets_start $nets_end]
foreach {line name} [regexp -all -inline -line {^\s*- (\S+)} [string range $text $specials_start $specials_end]] {
    regsub -all {\W} $name {\\&} quoted
    if {[regexp -line "^\\s*- $quoted " $regular]} {
        incr nets -1
        puts "relink: $name stands among both the special and the regular nets"
    }
}
unset regular
if {[llength [$block getInsts]] != $components || [llength [$block getNets]] != $nets} {
    error "relink: the block has [llength [$block getInsts]] instances and [llength [$block getNets]] nets, the DEF $components and $nets, its special nets included"
}
# The third ECO round's obstructions over the lanes' metal go with it
set removed 0
if {[file exists $out/lane_edge.tcl]} {
    source $out/lane_edge.tcl
    set keep {}
    foreach keepout $edge_keepouts {
        lassign $keepout layer x0 y0 x1 y1
        dict set keep [list $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]] 1
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        if {[dict exists $keep [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
}
puts "relink: $removed obstructions of the third ECO round removed, [llength [$block getObstructions]] left"

# The floorplan's core area
# A DEF holds no core area, and read_def takes the rows' bounding box, which
# ends below the lanes: sign-off read 92,188 um2 of core where the floorplan
# has 151,961 um2 (r21's final run). The floorplan's own database gives it.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $out/floorplan.odb
set planned [[[$floorplan getChip] getBlock] getCoreArea]
set core [list [$planned xMin] [$planned yMin] [$planned xMax] [$planned yMax]]
odb::dbDatabase_destroy $floorplan
$block setCoreArea [odb::Rect x {*}$core]
set core_now [$block getCoreArea]
if {[list [$core_now xMin] [$core_now yMin] [$core_now xMax] [$core_now yMax]] ne $core} {
    error "relink: the core area did not take the floorplan's"
}
puts [format "relink: core area %.3f %.3f %.3f %.3f um, from the floorplan" {*}[lmap v $core { ord::dbu_to_microns $v }]]

# Supply shapes off the blocks' obstructions
# The top's grid was laid against the lane's early view. The final view's
# obstructions are each layer's bounding box of the lane's metal and reach
# 0.4 um further east (111.989 against 111.587 um), and the top's M5 strap in
# the channel east of lane 2, with its M6 stubs and the vias between them,
# lies 0.023 um into them: sign-off's routing check read a short of VSS to
# the lane's obstruction on M5 (r21's final run), 0.054 um from the lane's
# actual metal. A supply wire that overlaps a block's obstruction on its
# layer loses the stretch along its length that the obstruction, widened by
# the layer's spacing, covers; a supply via with a shape on an obstruction
# goes. Shapes that lie wholly on the block's own pin of the same net (the
# top's M7 to the lane's M6 supply pins) are the intended connections and
# stay.
proc relink_shapes_of {box} {
    if {![$box isVia]} {
        return [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    lassign [$box getViaXY] x y
    set shapes {}
    foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
    }
    return $shapes
}
proc relink_overlap {a b} {
    lassign $a _ ax0 ay0 ax1 ay1
    lassign $b _ bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc relink_inside {a b} {
    lassign $a _ ax0 ay0 ax1 ay1
    lassign $b _ bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
# Each block instance's outline, obstructions and supply pins in the top's
# coordinates (the SRAMs stand mirrored, the lanes unrotated)
proc relink_place {inst shape} {
    lassign $shape layer x0 y0 x1 y1
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set outline [$inst getBBox]
    set left [$outline xMin]
    set bottom [$outline yMin]
    switch [$inst getOrient] {
        R0 { return [list $layer [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
        MY { return [list $layer [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}]] }
        MX { return [list $layer [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}]] }
        R180 { return [list $layer [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}]] }
        default { error "relink: [$inst getName] is placed [$inst getOrient]" }
    }
}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set obstructions {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend obstructions [relink_place $inst [list [$layer getName] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach part [$mpin getGeometry] {
                if {[$part getTechLayer] eq "NULL"} continue
                lappend pins [$mterm getName] [relink_place $inst [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]]
            }
        }
    }
    set outline [$inst getBBox]
    lappend blocks [list [$inst getName] [list - [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] $obstructions $pins]
}
set tech [ord::get_db_tech]
set cut_wires 0
set cut_vias 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getDirection] == $odb::dbSBox_OCTILINEAR} continue
            set shapes [relink_shapes_of $box]
            set hits {}
            foreach shape $shapes {
                foreach entry $blocks {
                    lassign $entry name outline obstructions pins
                    if {![relink_overlap [list - {*}[lrange $shape 1 4]] $outline]} continue
                    set on_pin 0
                    foreach {pin_net pin} $pins {
                        if {$pin_net eq [$net getName] && [lindex $pin 0] eq [lindex $shape 0] && [relink_inside $shape $pin]} { set on_pin 1 }
                    }
                    if {$on_pin} continue
                    foreach obstruction $obstructions {
                        if {[lindex $obstruction 0] eq [lindex $shape 0] && [relink_overlap $shape $obstruction]} {
                            lappend hits [list $name $obstruction]
                        }
                    }
                }
            }
            if {![llength $hits]} continue
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                puts [format "relink: %s via at (%.3f, %.3f) on the obstruction of %s, removed" [$net getName] \
                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [lindex $hits 0 0]]
                odb::dbSBox_destroy $box
                incr cut_vias
                continue
            }
            # A wire keeps the stretches of its length clear of every obstruction it meets
            lassign [lindex $shapes 0] layer_name x0 y0 x1 y1
            set layer [$tech findLayer $layer_name]
            set space [$layer getSpacing]
            set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
            set pieces [list [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}]]
            foreach hit $hits {
                lassign [lindex $hit 1] _ ox0 oy0 ox1 oy1
                set low [expr {($vertical ? $oy0 : $ox0) - $space}]
                set high [expr {($vertical ? $oy1 : $ox1) + $space}]
                set kept {}
                foreach piece $pieces {
                    lassign $piece a b
                    if {$b <= $low || $a >= $high} { lappend kept $piece; continue }
                    if {$a < $low} { lappend kept [list $a $low] }
                    if {$b > $high} { lappend kept [list $high $b] }
                }
                set pieces $kept
            }
            set type [$box getWireShapeType]
            set direction [$box getDirection]
            odb::dbSBox_destroy $box
            set lengths {}
            foreach piece $pieces {
                lassign $piece a b
                # A stub shorter than the layer's width is left out
                if {$b - $a < [$layer getWidth]} continue
                if {$vertical} {
                    odb::dbSBox_create $swire $layer $x0 $a $x1 $b $type $direction
                } else {
                    odb::dbSBox_create $swire $layer $a $y0 $b $y1 $type $direction
                }
                lappend lengths [format "%.3f to %.3f" [ord::dbu_to_microns $a] [ord::dbu_to_microns $b]]
            }
            puts [format "relink: %s %s wire %.3f %.3f %.3f %.3f on the obstruction of %s, kept %s" [$net getName] $layer_name \
                {*}[lmap v [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $v }] [lindex $hits 0 0] \
                [expr {[llength $lengths] ? [join $lengths ", "] : "nothing"}]]
            incr cut_wires
        }
    }
}
puts "relink: $cut_wires supply wires cut back and $cut_vias supply vias removed off the blocks' obstructions"
write_db $out/final.odb
write_def $out/final.def
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
stage_reports relink
