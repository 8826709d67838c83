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

# south taps: each rail comes down to the die edge on an upright piece of TopMetal2 at the middle of each third
# of the edge, since the strip's load runs along its whole length and its east end has no column beside a
# partition to feed it from above; VSS is the outer tap of the east pair, so that the piece of the southmost VSS
# strap east of the last VDD tap, which the VDD tap cuts off, has a tap of its own
set die [$block getDieArea]
set tap [expr {round($supply_tap_width * $dbu)}]
set tap_gap [expr {round($supply_tap_gap * $dbu)}]
set layer [[ord::get_db_tech] findLayer $top_strap_layer]
set south_taps {}
foreach share [list [expr {1.0 / 6}] 0.5 [expr {5.0 / 6}]] {
    set centre [expr {round([$die xMax] * $share)}]
    set west [expr {$centre - $tap_gap / 2 - $tap}]
    set east [expr {$centre + $tap_gap / 2}]
    if {$share > 0.5} {
        dict lappend south_taps VDD $west
        dict lappend south_taps VSS $east
    } else {
        dict lappend south_taps VSS $west
        dict lappend south_taps VDD $east
    }
}

proc top_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $::top_strap_layer} {
                lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
            }
        }
    }
    return [lsort -integer -index 0 $straps]
}

pdngen

# A tap that comes up from the edge past the other rail's southmost strap would short it, so that strap is
# blocked where the tap crosses and the grid is built again; pdngen trims the strap and leaves out its vias there.
set crossings {}
foreach {net_name other_name} {VDD VSS VSS VDD} {
    set own_bottom [lindex [top_straps $net_name] 0 0]
    lassign [lindex [top_straps $other_name] 0] other_bottom other_top
    if {$other_top < $own_bottom} {
        foreach x [dict get $south_taps $net_name] {
            lappend crossings [odb::dbObstruction_create $block $layer [expr {$x - $tap_gap}] \
                [expr {$other_bottom - $tap_gap}] [expr {$x + $tap + $tap_gap}] [expr {$other_top + $tap_gap}]]
        }
    }
}
if {$crossings ne ""} {
    pdngen -ripup
    pdngen
    foreach crossing $crossings {
        odb::dbObstruction_destroy $crossing
    }
}

# supply taps on the upper straps: three on the south edge, one on the west, one on the east
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [lsort -unique -integer -index 0 [top_straps $net_name]]
    set south [lindex $straps 0]
    set middle [lindex $straps [expr {[llength $straps] / 2}]]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set places {}
    foreach x [dict get $south_taps $net_name] {
        lappend places [list $x [$die yMin] [expr {$x + $tap}] [lindex $south 1]]
    }
    lappend places [list [$die xMin] [lindex $middle 0] [expr {[lindex $middle 2] + $tap}] [lindex $middle 1]]
    lappend places [list [expr {[lindex $middle 3] - $tap}] [lindex $middle 0] [$die xMax] [lindex $middle 1]]
    # every tap runs from its strap to the die edge, so each is drawn as well as pinned
    set tap_wire [odb::dbSWire_create $net ROUTED]
    foreach place $places {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$place
        $pin setPlacementStatus FIRM
        odb::dbSBox_create $tap_wire $layer {*}$place STRIPE
    }
}
