# sign-off's extraction corners carry the nominal extraction's capacitance scaled per corner, so repairs and
# views read copies scaled the same way; with one corner loaded the copy is read without -corner
proc read_scaled_spef {spef corners} {
    global extraction_cap_scale
    set spef_file [open $spef]
    set text [read $spef_file]
    close $spef_file
    foreach corner $corners {
        set scale [dict get $extraction_cap_scale [base_corner $corner]]
        set scaled [regsub {\*C_UNIT\s+1\s+PF} $text "*C_UNIT $scale PF"]
        if {$scaled eq $text && $scale != 1} {
            error "read_scaled_spef: no capacitance unit line in $spef"
        }
        set copy [file rootname $spef]_$corner.spef
        set out [open $copy w]
        puts -nonewline $out $scaled
        close $out
        if {[llength $corners] > 1} {
            read_spef -corner $corner $copy
        } else {
            read_spef $copy
        }
    }
}
