# the synthesis script again, with its inner stages kept for the equivalence check
set script [lindex $argv 0]
set argv [lrange $argv 1 end]
set stages_dir [file join [lindex $argv 1] stages]

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::stages_dir {*}$args
}

source $script
