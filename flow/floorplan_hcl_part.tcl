source [file dirname [info script]]/scan_twins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# srams by region
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp $region_pattern [$inst getName] -> region]} {
        error "sram [$inst getName] is in no region"
    }
    dict set srams $region $inst
}
if {[dict size $srams] != [llength $sram_slots]} {
    error "found [dict size $srams] srams, expected [llength $sram_slots]"
}
set sram_cell [[dict get $srams 0] getMaster]
set sram_width [expr {double([$sram_cell getWidth]) / $dbu}]
set sram_height [expr {double([$sram_cell getHeight]) / $dbu}]
set sram_area [expr {[llength $sram_slots] * $sram_width * $sram_height}]

# a square core from the cell area at the target utilization, no narrower than the stack and its columns
set cell_area [cell_area_with_scan $block]
set core_area [expr {$cell_area / $utilization + $sram_area}]
set min_width [expr {$sram_width + 2 * $min_column}]
set core_width [expr {ceil(max(sqrt($core_area), $min_width) / $site_width / 2) * 2 * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set band_height [expr {round($core_height * $band_share / $row_height) * $row_height}]
set stack_height [expr {$south_strip + 4 * $sram_height + $pair_gap + [lindex $macro_halo 1] + $band_height}]
set channel [expr {($core_height - $stack_height) / 2}]
if {$channel < $min_channel} {
    puts "floorplan: the cells fill a core of [format %.1f $core_height] um, below the stack's own height; channels are held at $min_channel um"
    set channel $min_channel
    set core_height [expr {ceil(($stack_height + 2 * $channel) / $row_height) * $row_height}]
    set channel [expr {($core_height - $stack_height) / 2}]
}
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, band %.2f um, channels %.2f um" \
    $cell_area $core_width $core_height $band_height $channel]

# die and rows
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file dirname [info script]]/tracks.tcl

# sram stack
set stack_x [expr {$margin_x + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]
set slot_y [expr {$margin_y + $core_height - $band_height - [lindex $macro_halo 1] - $sram_height}]
set index 0
foreach slot $sram_slots {
    lassign $slot region orientation
    set inst [dict get $srams $region]
    place_macro -macro_name [$inst getName] -location [list $stack_x $slot_y] -orientation $orientation
    if {$index % 2 == 0} {
        set slot_y [expr {$slot_y - $channel - $sram_height}]
    } else {
        set slot_y [expr {$slot_y - $pair_gap - $sram_height}]
    }
    incr index
}

# keep-outs
lassign $macro_halo halo_x halo_y
foreach inst [dict values $srams] {
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width -row_min_height $min_row_width

# region slices in the north band
set band_bottom [expr {$margin_y + $core_height - $band_height}]
set slice_width [expr {$core_width / 4}]
if {$region_fences} {
    for {set region 0} {$region < 4} {incr region} {
        set x0 [expr {round(($margin_x + $region * $slice_width) * $dbu)}]
        set x1 [expr {round(($margin_x + ($region + 1) * $slice_width) * $dbu)}]
        set fence [odb::dbRegion_create $block region_$region]
        odb::dbBox_create $fence $x0 [expr {round($band_bottom * $dbu)}] $x1 [expr {round(($margin_y + $core_height) * $dbu)}]
        $fence setRegionType INCLUSIVE
        set group [odb::dbGroup_create $fence region_$region]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[regexp $region_pattern $name -> owner] && $owner == $region
                && ![string match $channel_logic $name] && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
            }
        }
    }
}
