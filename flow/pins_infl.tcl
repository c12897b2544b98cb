# infl pins by interface
# Clock and core reset on the west edge by the southwest corner, the input
# stream west, the output stream east, register port and test ports south.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Centred on M4 tracks (y = 0.012 + 0.048 k): off track, the detailed router
# found no access (DRT-0206) and the move onto the track left a jog (r15).
place_pin -pin_name clk -layer M4 -location {0 4.044} -pin_size {0.24 0.024}
place_pin -pin_name rst_n -layer M4 -location {0 6.972} -pin_size {0.24 0.024}

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}

set_io_pin_constraint -pin_names [ports in_*] -region left:15-*
set_io_pin_constraint -pin_names [ports out_*] -region right:*
set_io_pin_constraint -pin_names [ports reg_*] -region bottom:15-[expr {$die_width / 2}]
set_io_pin_constraint -pin_names [concat [ports scan_*] [ports test_mode]] -region bottom:[expr {$die_width / 2}]-*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 5
