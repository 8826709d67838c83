source [file dirname [info script]]/scan_twins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops are chained along a hilbert curve over tiles of the die, so each chain stays compact
set die [$block getDieArea]
set curve_size 128
set tile [expr {max([$die dx], [$die dy]) / $curve_size + 1}]

proc hilbert_index {x y} {
    global curve_size
    set index 0
    for {set step [expr {$curve_size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$curve_size - 1 - $x}]
                set y [expr {$curve_size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# synchronizer first stages, by the paths that synthesis wrote
set first_stages {}
set sync_file [open $results/synchronizers.txt]
foreach path [split [string trim [read $sync_file]] \n] {
    if {$path ne ""} {
        lappend first_stages "$path.stage1"
    }
}
close $sync_file

proc is_first_stage {name} {
    global first_stages
    foreach prefix $first_stages {
        if {[string first $prefix [string map {\\ ""} $name]] == 0} {
            return 1
        }
    }
    return 0
}

# the port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc q_net {block flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# a chain may end only on a flop whose Q drives no port and that is no synchronizer's first stage
proc can_end_chain {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return 0
    }
    return [expr {![is_first_stage [$flop getName]]}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# flops by clock domain
set scan_masters [dict values $scan_twins]
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $source]} {
        error "scan stitch: [$inst getName] is clocked from '$source', which has no chains"
    }
    lassign [$inst getLocation] x y
    set order [hilbert_index [expr {$x / $tile}] [expr {$y / $tile}]]
    dict lappend domains $source [list $order $inst]
}

set report [open $results/scan_chains.txt w]
dict for {domain chains} $scan_chains {
    if {![dict exists $domains $domain]} {
        error "scan stitch: no flops on $domain"
    }
    set flops [lmap entry [lsort -integer -index 0 [dict get $domains $domain]] {lindex $entry 1}]
    set count [llength $chains]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$length > $scan_max_length} {
        error "scan stitch: $domain needs chains of $length flops, more than $scan_max_length"
    }
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        if {![llength $members]} {
            error "scan stitch: chain $chain on $domain has no flops"
        }

        set tail [expr {[llength $members] - 1}]
        while {$tail >= 0 && ![can_end_chain [lindex $members $tail]]} {
            incr tail -1
        }
        if {$tail < 0} {
            error "scan stitch: chain $chain has no flop that may end it"
        }
        set last [lindex $members $tail]
        set members [concat [lreplace $members $tail $tail] [list $last]]

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach flop $members {
            [$flop findITerm SCD] connect $previous
            set previous [q_net $block $flop]
        }

        # the port was tied low in the netlist, so its old driver goes once nothing else reads it
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        $out_port disconnect
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
        $out_port connect $previous
        puts $report "chain $chain $domain [llength $members] [[lindex $members 0] getName] [$last getName]"
    }
}
close $report

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
puts "scan stitch: [exec cat $results/scan_chains.txt]"
