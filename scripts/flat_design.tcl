# infl linked flat with the lane as a module, or the lane alone, at one corner and mode

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} { error "missing $path" }
    return $path
}

set level [setting LEVEL infl]
set corner [setting CORNER SS]
set mode [setting MODE func]
set signoff_dir [setting SIGNOFF_DIR build/signoff]
set constraints [setting CONSTRAINTS constraints]
set work [setting WORK build/checks]
set lane_count 4

if {$corner ni {SS TT FF}} { error "CORNER is $corner; it must be SS, TT or FF" }
if {$level ni {infl infl_lane}} { error "LEVEL is $level; it must be infl or infl_lane" }
if {$level eq "infl"} {
    set top_netlist [need_file $signoff_dir/infl/layout/final.v]
    set top_spef [need_file $signoff_dir/infl/parasitics/$corner.spef]
}
set lane_netlist [need_file $signoff_dir/infl_lane/layout/final.v]
set lane_spef [need_file $signoff_dir/infl_lane/parasitics/$corner.spef]
set sdc [need_file $constraints/$level.$mode.sdc]

# Liberty
# In the kit's views a clock gate held open by case analysis (SE in shift)
# passes no rising edge, since its falling arc's condition disables the default
# arc. We time against copies with that condition taken out, as sign-off does.
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
file mkdir $work/liberty
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]

    set kit_sequential [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set handle [open $kit_sequential]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$mended} { error "no clock gate arc to mend in $kit_sequential" }
    # Sessions run side by side, so each writes its own file and renames it.
    set sequential $work/liberty/[file tail $kit_sequential]
    set handle [open $sequential.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $sequential.[pid] $sequential
    read_liberty $sequential
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
    read_liberty [need_file $lib_dir/$sram.lib]
}

# Netlists
# No Liberty cell is named infl_lane, so each copy links to the lane's netlist.
if {$level eq "infl"} { read_verilog $top_netlist }
read_verilog $lane_netlist
link_design $level
if {$level eq "infl"} {
    for {set n 0} {$n < $lane_count} {incr n} {
        set lane [get_cells u_lane$n]
        if {[llength $lane] != 1 || [get_property $lane is_hierarchical] ne "1"} {
            error "u_lane$n is not linked as a module"
        }
    }
}

# Parasitics
# Sign-off writes '|' as the divider where flat names hold slashes; read each
# file with its own divider and go back to '/' for the names we look up.
proc read_parasitics {spef args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}
if {$level eq "infl"} {
    read_parasitics $top_spef
    for {set n 0} {$n < $lane_count} {incr n} {
        read_parasitics $lane_spef -path u_lane$n
    }
} else {
    read_parasitics $lane_spef
}

# Parasitics on every driven net
# Unused input ports have none, nor do outputs that drive no net (the clock
# tree's dummy loads). A port's net carries the port's name here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> stated]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
}
# A second section lists drivers whose nets are partly annotated: none may be.
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial} {
    error "$partial drivers have partly annotated nets"
}
set bare {}
set listed 0
set open_outputs 0
set section {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (.*)$} $line -> section]} continue
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {$section ne "unannotated drivers."} { error "unexpected line in the annotation report: $line" }
    incr listed
    set net {}
    set pin {}
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        if {[llength $net] || [llength $pin]} break
        if {[llength [get_ports -quiet $pattern]]} {
            set net [get_nets -quiet $pattern]
        } elseif {[llength [set pin [get_pins -quiet $pattern]]]} {
            set net [sta::Pin_net $pin]
            if {$net eq "NULL"} { set net {} }
        }
    }
    if {![llength $net]} {
        if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
            incr open_outputs
            continue
        }
        error "no net found for the unannotated driver $name"
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} { lappend bare $name }
}
if {$listed != $stated} { error "report_parasitic_annotation stated $stated unannotated drivers and listed $listed" }
puts "parasitics: $stated unannotated drivers, $open_outputs of them outputs on no net, [llength $bare] driving inputs"
if {[llength $bare]} { error "[llength $bare] driven nets have no parasitics, first [lindex $bare 0]" }

# Constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc $sdc
# Each level's SDC derates only its own SRAM masters, and every one of them has
# only a typical view, so all four get the 10% here wherever they sit.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
    set cells [get_lib_cells */$sram]
    if {![llength $cells]} { error "no Liberty cell $sram to derate" }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

puts "design: $level, corner $corner, mode $mode"
