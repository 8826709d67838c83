set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the upright straps repeat with the partitions, so that one of each net runs up every channel and joins the
# upper straps over the partitions to those over the strip
set part_cell [[ord::get_db] findMaster $part_master]
set part_step [expr {double([$part_cell getWidth]) / $dbu + $part_channel}]
set pitch [expr {round($part_step / round($part_step / $pin_strap_pitch) * 100) / 100.0}]
set channel_centre [expr {$part_step - $part_channel / 2}]
set offset [expr {round(fmod($channel_centre - $pitch / 4 - $pin_strap_width / 2, $pitch) * 100) / 100.0}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width -pitch $pitch -offset $offset
set part_bottom [expr {double([[[$block findInst u_part0] getBBox] yMin] - [[$block getCoreArea] yMin]) / $dbu}]
set top_offset [expr {round(fmod($part_bottom + $top_strap_width, $top_strap_pitch) * 100) / 100.0}]
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset $top_offset
add_pdn_connect -grid core -layers [list Metal1 $pin_strap_layer]
add_pdn_connect -grid core -layers [list $pin_strap_layer $top_strap_layer]

# partitions: their supply pins are upright straps, which the upper straps cross
define_pdn_grid -name partition -macro -cells $part_master -halo 0 -grid_over_boundary
add_pdn_connect -grid partition -layers [list $pin_strap_layer $top_strap_layer]

# fifo srams, as in the partition
define_pdn_grid -name sram -macro -cells $sram_master -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $pin_strap_layer]

pdngen

# supply taps on the upper straps: three on the south edge, one on the west, one on the east
set die [$block getDieArea]
set tap [expr {round($supply_tap_length * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_strap_layer} {
                continue
            }
            lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set south [lindex $straps 0]
    set middle [lindex $straps [expr {[llength $straps] / 2}]]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set layer [[ord::get_db_tech] findLayer $top_strap_layer]
    set places {}
    foreach share {0.25 0.5 0.75} {
        set x [expr {round([$die xMax] * $share)}]
        lappend places [list [expr {$x - $tap / 2}] [lindex $south 0] [expr {$x + $tap / 2}] [lindex $south 1]]
    }
    lappend places [list [$die xMin] [lindex $middle 0] [expr {[lindex $middle 2] + $tap}] [lindex $middle 1]]
    lappend places [list [expr {[lindex $middle 3] - $tap}] [lindex $middle 0] [$die xMax] [lindex $middle 1]]
    # the side taps reach past the straps' ends to the die edge, so each tap is drawn as well as pinned
    set tap_wire [odb::dbSWire_create $net ROUTED]
    foreach place $places {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$place
        $pin setPlacementStatus FIRM
        odb::dbSBox_create $tap_wire $layer {*}$place STRIPE
    }
}
