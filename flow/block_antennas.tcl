# the block's abstract holds its own antenna values only, so nets that cross its edge get a diode beside each
# block input and beside each gate that a block output drives
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set places {}
        if {[$iterm isInputSignal]} {
            # a net straight from a top pin is only the few microns to the block's edge, and no row lies near
            # the north edge, so its diode would be legalized far off
            set driven 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driven 1
                }
            }
            if {$driven} {
                lappend places [$iterm getBBox]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend places [[$load getInst] getBBox]
                }
            }
        }
        foreach box $places {
            set cell [odb::dbInst_create $block $diode "antenna_$diodes"]
            [$cell findITerm A] connect $net
            $cell setLocation [$box xMin] [$box yMin]
            $cell setPlacementStatus PLACED
            incr diodes
        }
    }
}
global_connect
detailed_placement
puts "block antennas: $diodes diodes"
