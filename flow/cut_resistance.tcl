# the platform's wire values set each cut to a tenth of the resistance that the technology LEF gives it, and
# extraction reads the cuts' resistance from the database, so the LEF's values are put back before extracting
set tech_lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $tech_lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $tech_lef
