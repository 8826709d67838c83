# the pin places are fixed figures, since the top is built against them; a new outline gets its proposal from
# flow/plan_pins_hcl_part.tcl with PLAN_PINS set, written out by flow/write_pin_places.tcl
if {[info exists ::env(PLAN_PINS)]} {
    source [file dirname [info script]]/plan_pins_hcl_part.tcl
} else {
    source [file dirname [info script]]/pin_places_hcl_part.tcl
    # rec_next came after the table was written: on the free track beside rec_valid[0]
    place_pin -pin_name {rec_next} -layer Metal4 -location {357.120 0.360} -pin_size {0.200 0.720}
}
