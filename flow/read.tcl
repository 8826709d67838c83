set level $::env(LEVEL)
set results $::env(RESULTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file dirname [info script]]/settings_$level.tcl

# libraries, slow corner
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
if {$level eq "hcl_top"} {
    read_lef $::env(PART_RESULTS)/hcl_part.lef
    read_liberty $::env(PART_RESULTS)/hcl_part.lib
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
source $platform/setRC.tcl
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
