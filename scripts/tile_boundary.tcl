# Paths across the tiles' west and east pins, in a flat top or one with the
# tiles as their views

# Leaf pins that a path through a tile pin reaches on the far side of the
# boundary: the loads inside the tile behind a west pin, and the loads at the
# top or inside the next tile behind an east pin. Repair may buffer a long net
# between two tiles (the compact top's turn), so with through_buffers the
# top's buffers count as wire.
proc leaf_loads {net skip {through_buffers 0}} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {$pin eq $skip || [get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_hierarchical]} {
            lappend loads {*}[leaf_loads [get_nets [get_full_name $pin]] $pin $through_buffers]
        } elseif {$through_buffers && [top_buffer $pin]} {
            set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
            lappend loads {*}[leaf_loads [get_nets -of_objects $output] $output 1]
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

proc owner {pin} {
    if {[regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} { return $tile }
    return top
}

proc top_buffer {pin} {
    if {[owner $pin] ne "top"} { return 0 }
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}
}

# The owner of a net's driver, behind any buffers of the top
proc driver_owner {net} {
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] ne "output"} continue
        if {[top_buffer $other]} {
            set input [get_pins -of_objects [get_cells -of_objects $other] -filter "direction==input"]
            return [driver_owner [get_nets -of_objects $input]]
        }
        return [owner $other]
    }
    return top
}

# Boundary items: a west pin driven from the top, or an east pin with its
# loads in one place. A west pin driven by the tile before it is the far side
# of that tile's east pin, so it is counted there once.
proc boundary_items {tiles} {
    set items {}
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            set name [lindex [split [get_full_name $pin] /] end]
            if {[string match west_* $name]} {
                if {[driver_owner [get_nets -of_objects $pin]] ne "top"} continue
                set loads [expr {[get_property $pin is_hierarchical] ?
                    [leaf_loads [get_nets [get_full_name $pin]] $pin] : [list $pin]}]
                dict lappend items "top>$tile [get_full_name $pin]" {*}$loads
            } elseif {[string match east_* $name]} {
                foreach load [leaf_loads [get_nets -of_objects $pin] $pin 1] {
                    dict lappend items "$tile>[owner $load] [get_full_name $pin]" $load
                }
            }
        }
    }
    return $items
}

proc item_slack {loads min_max} {
    set worst ""
    foreach load $loads {
        set slack [get_property $load slack_$min_max]
        if {$slack eq "" || $slack > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Before the top's tree exists its clock is ideal, and an ideal clock would
# also take each tile's own tree out of the timing, in the views as in the
# flat netlist. So the tiles' clock pins are cut from the top's clock net,
# the clock is defined again at each tile's clock pin (at its first tree
# buffer in the flat netlist) and propagated from there, with no delay or slew
# ahead of it.
proc clock_tiles_at_pins {tiles} {
    set period [get_property [get_clocks clk] period]
    set top_net [get_nets -of_objects [get_pins [lindex $tiles 0]/clk]]
    set roots {}
    foreach tile $tiles {
        set pin [get_pins $tile/clk]
        disconnect_pin $top_net $pin
        if {[get_property $pin is_hierarchical]} {
            lappend roots {*}[leaf_loads [get_nets $tile/clk] ""]
        } else {
            lappend roots $pin
        }
    }
    create_clock -name clk -period $period [concat [get_ports clk] $roots]
    set_propagated_clock $roots
}

# Where the port budgets stand: the early and late arrival at an input port
# and the early and late required time at an output port. The constraints set
# every budget against one register's clock arrival, the one nearest the mean
# arrival over the registers that the timer sees, so these two ports show the
# reference of all of them. The flat netlist shows the tiles' registers too,
# the views don't, so the two runs can take different references.
proc port_reference {} {
    set times {}
    foreach {kind command port} {input report_arrival scan_in[0] output report_required scan_out[0]} {
        with_output_to_variable text { $command [get_ports $port] }
        if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            error "port_reference: can't read the times at $port: $text"
        }
        lappend times $kind [list $early $late]
    }
    return $times
}
