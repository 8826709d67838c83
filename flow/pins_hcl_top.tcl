# the pin places are fixed figures; a new outline gets its proposal from flow/plan_pins_hcl_top.tcl with
# PLAN_PINS set, written out by flow/write_pin_places.tcl
if {[info exists ::env(PLAN_PINS)]} {
    source [file dirname [info script]]/plan_pins_hcl_top.tcl
} else {
    source [file dirname [info script]]/pin_places_hcl_top.tcl
}
