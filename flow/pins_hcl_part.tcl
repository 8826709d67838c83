# the pin places are fixed figures, since the top is built against them; a new outline gets its proposal from
# flow/plan_pins_hcl_part.tcl with PLAN_PINS set, written out by flow/write_pin_places.tcl
if {[info exists ::env(PLAN_PINS)]} {
    source [file dirname [info script]]/plan_pins_hcl_part.tcl
} else {
    source [file dirname [info script]]/pin_places_hcl_part.tcl
}
