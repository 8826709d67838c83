# timing repair may take out the buffer that buffer_ports put on an input, and every port must meet a buffer,
# so the input is buffered again at its pin
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND CLOCK} || [$port getIoType] ne "INPUT"} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [$master getName]]} {
            continue
        }
    }
    set name [$port getName]
    if {$name in $clock_ports} {
        continue
    }
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    set created [insert_buffer -net [get_name [get_nets -of_objects [get_ports $name]]] -buffer_cell sg13g2_buf_2 \
        -buffer_name port_buffer_$safe -net_name ${safe}_buffered]
    set buffer [$block findInst [get_full_name $created]]
    set pin_box [lindex [$port getBPins] 0]
    set box [$pin_box getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "port buffer: $name buffered again"
}

# each output leaves through a buffer at its pin, since the timing views leave the port's own wire out: on
# ring_out a weak buffer 172 um from the pin made the top's slow view 0.12 ns earlier than the layout's timing
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} [[$buffer getMaster] getName]]} {
            set box [[lindex [$port getBPins] 0] getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
        }
    }
}
