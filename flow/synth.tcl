# Synthesis of one level; make sets LEVEL, RTL_FILES, BLACKBOXES and OUT
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Libraries
# LVT comes first, so flops, ties and the clock tree are LVT; RVT is there for
# ABC to pick where it is as fast. SLVT stays out of synthesis altogether.
set vts {LVT RVT}
set cell_libs {}
foreach vt $vts {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_libs {}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x256} {
    lappend sram_libs $lib_dir/$sram.lib
}
foreach lib [concat $cell_libs $sram_libs] {
    read_liberty -lib $lib
}

# Cells the mapper must not use
# DFFHQx4 has no scan twin, and the scan swap needs every flop to have one.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# Elaboration
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# Generic synthesis
# Kogge-Stone carry chains in place of the kit's full-adder cells. State
# machines stay as written: FSM extraction took 13 minutes on the top and
# recodes state registers, which equivalence would then have to match.
# SYNTH_ARGS adds the level's own options. The top takes -nordff: the memory
# pass otherwise folds the header's code-length order register into the read
# port of its ROM, and sign-off's register check then misses 57 registers (r15).
set synth_args [expr {[info exists ::env(SYNTH_ARGS)] ? $::env(SYNTH_ARGS) : ""}]
synth -top $level -flatten -nofsm {*}$synth_args -extra-map +/choices/kogge-stone.v -run :fine
synth -top $level -flatten -nofsm {*}$synth_args -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flop names
# Each flop takes the name of the register bit it holds, so equivalence
# matches registers by name.
splitnets
yosys rename -wire t:*DFF*

# Mapping
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D 1250 -script flow/abc_delay.script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Checks and results
tee -o $out/synth_check.txt check
set stat_args $liberty_args
foreach lib $sram_libs {
    lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
