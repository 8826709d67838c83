set level $::env(LEVEL)
set results $::env(RESULTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file dirname [info script]]/settings_$level.tcl

# libraries, the slow corner unless a stage names more
# cells are timed with the platform's copy of the kit's Liberty, which sign-off reads too; the kit's own copy
# is a later revision whose tables differ, and one top path read 0.2 ns slower with it
set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set sram_libs {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m55C
}
if {![info exists corners]} {
    set corners slow
}
# a corner named with _kit reads the kit's own cell Liberty, revision 0.1.4, and takes its sram view, wires and
# partition view after its base corner; the top repairs against both revisions, since sign-off reads the older
proc base_corner {corner} {
    return [regsub {_kit$} $corner {}]
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
if {$level eq "hcl_top"} {
    read_lef $::env(PART_RESULTS)/hcl_part.lef
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set cell_lib_dir [expr {$corner eq [base_corner $corner] ? "$platform/lib" : "$kit/sg13g2_stdcell/lib"}]
    read_liberty {*}$scene $cell_lib_dir/[dict get $cell_libs [base_corner $corner]].lib
    read_liberty {*}$scene $kit/sg13g2_sram/lib/${sram_master}_[dict get $sram_libs [base_corner $corner]].lib
    if {$level eq "hcl_top"} {
        read_liberty {*}$scene $::env(PART_RESULTS)/hcl_part_$corner.lib
    }
}

# design
if {[info exists design_db]} {
    read_db $design_db
} else {
    read_verilog $results/synth.v
    link_design $level
}
set mode func
read_sdc constraints/$level.sdc
source [file dirname [info script]]/repair_targets.tcl

# wire rc: the platform's values, scaled per corner when more than one is loaded
if {[llength $corners] == 1} {
    source $platform/setRC.tcl
} else {
    set rc_file [open $platform/setRC.tcl]
    set rc_lines [split [read $rc_file] \n]
    close $rc_file
    foreach corner $corners {
        set scale [dict get $rc_scale [base_corner $corner]]
        foreach line $rc_lines {
            if {![regexp {^set_(layer|wire)_rc\s} $line]} {
                continue
            }
            set words [lrange $line 1 end]
            set scaled {}
            for {set index 0} {$index < [llength $words]} {incr index} {
                set word [lindex $words $index]
                lappend scaled $word
                if {$word in {-resistance -capacitance}} {
                    incr index
                    lappend scaled [expr {[lindex $words $index] * $scale}]
                } elseif {$word in {-layer -via}} {
                    incr index
                    lappend scaled [lindex $words $index]
                }
            }
            [lindex $line 0] {*}$scaled -corner $corner
        }
    }
}
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
