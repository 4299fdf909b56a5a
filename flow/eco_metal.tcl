# Metal-only ECO: the spare connections of the plan, routed in a scratch
# session with every other wire held

source flow/common.tcl

set build $::env(LEVEL_BUILD)
file mkdir $build/reports
source $::env(ECO_EDITS)

# The scratch session reads the DEF, since held nets are rebuilt as special
# wiring and that crashed on a database read from .odb.
read_lef $tech_lef
foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
if {[llength [info procs macro_lef_files]]} {
    foreach lef [macro_lef_files] { read_lef $lef }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $build/reports/eco_metal.txt w]

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_metal: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_metal: $inst_name has no pin $pin" }
    return $iterm
}

# Nets by what the edits do to them
# Nets that lose pins come pruned from the DEF. A net whose pruning would cut
# it apart is routed again, as is every new net. A net that gains pins keeps
# its wiring and is tapped.
set rerouted {}
set tapped {}
set tap_moves {}
set moves [open $::env(ECO_REROUTE)]
foreach line [split [read $moves] \n] {
    if {[lindex $line 0] eq "tap"} { lappend tap_moves [lindex $line 1] }
}
close $moves
set prune_report [open $::env(ECO_PRUNE_REPORT)]
foreach line [split [read $prune_report] \n] {
    if {[lindex $line 0] eq "reroute"} { lappend rerouted [lindex $line 1] }
}
close $prune_report
set gains {}
foreach edit $eco_edits {
    lassign $edit inst_name pin net_name
    set old [[find_iterm $inst_name $pin] getNet]
    if {$old ne "NULL" && [$old getName] eq $net_name} { error "eco_metal: $inst_name/$pin is already on $net_name" }
    dict lappend gains $net_name $inst_name/$pin
}
dict for {name pins} $gains {
    if {$name in $rerouted} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend rerouted $name
    } else {
        lappend tapped $name
    }
}

# Layers of the change
set eco_bottom_layer $::env(ECO_BOTTOM_LAYER)
set eco_top_layer $::env(ECO_TOP_LAYER)
set layer_bottom [$tech findLayer $eco_bottom_layer]
set layer_top [$tech findLayer $eco_top_layer]
set level_bottom [$layer_bottom getRoutingLevel]
set level_top [$layer_top getRoutingLevel]
proc eco_layer {layer} {
    global level_bottom level_top
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $level_bottom && [$layer getRoutingLevel] <= $level_top}
}

# Held wiring
# Each held net becomes special, with every shape of its wire as a special
# box, so the router treats it as fixed metal. Wire type FIXED and dont_touch
# leave a net free to move. A tapped net keeps all its metal but one segment
# near its new pins, which becomes the pin of a scratch net that carries the
# new connections.
proc hold_net {net {tap_near {}} {tap_rank 0}} {
    global block tech
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        return {}
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set tap {}
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            lappend shapes [list via $via $x $y]
        } else {
            set box [$shape getBox]
            lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $tap_near]} {
        # The tap is the middle of a segment, with its ends held, so that the
        # new wire lands clear of the vias and wire ends around it. Short
        # segments are taken only where no long one is near.
        lassign $tap_near px py
        set best {}
        for {set i 0} {$i < [llength $shapes]} {incr i} {
            lassign [lindex $shapes $i] kind layer x1 y1 x2 y2
            if {$kind ne "box" || ![eco_layer $layer]} continue
            set length [expr {max($x2 - $x1, $y2 - $y1)}]
            set margin [expr {3 * [$layer getPitch]}]
            if {$length < 4 * [$layer getWidth]} continue
            set dx [expr {$px < $x1 ? $x1 - $px : ($px > $x2 ? $px - $x2 : 0)}]
            set dy [expr {$py < $y1 ? $y1 - $py : ($py > $y2 ? $py - $y2 : 0)}]
            set score [expr {$dx + $dy + ($length < 2 * $margin + 4 * [$layer getWidth] ? 20000 : 0)}]
            lappend best [list $score $i]
        }
        if {![llength $best]} { error "eco_metal: [$net getName] has no segment on the ECO's layers to tap" }
        # A tap that left markers in an earlier round gives way to the next
        # segment.
        set best [lindex [lsort -integer -index 0 $best] [expr {min($tap_rank, [llength $best] - 1)}]]
        lassign [lindex $shapes [lindex $best 1]] kind layer x1 y1 x2 y2
        set shapes [lreplace $shapes [lindex $best 1] [lindex $best 1]]
        set margin [expr {3 * [$layer getPitch]}]
        if {max($x2 - $x1, $y2 - $y1) >= 2 * $margin + 4 * [$layer getWidth]} {
            if {$x2 - $x1 > $y2 - $y1} {
                lappend shapes [list box $layer $x1 $y1 [expr {$x1 + $margin}] $y2]
                lappend shapes [list box $layer [expr {$x2 - $margin}] $y1 $x2 $y2]
                set tap [list box $layer [expr {$x1 + $margin}] $y1 [expr {$x2 - $margin}] $y2]
            } else {
                lappend shapes [list box $layer $x1 $y1 $x2 [expr {$y1 + $margin}]]
                lappend shapes [list box $layer $x1 [expr {$y2 - $margin}] $x2 $y2]
                set tap [list box $layer $x1 [expr {$y1 + $margin}] $x2 [expr {$y2 - $margin}]]
            }
        } else {
            set tap [list box $layer $x1 $y1 $x2 $y2]
        }
    }
    foreach item $shapes {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $tap
}

proc pin_centre {name} {
    lassign [split $name /] inst_name pin
    set box [[[find_iterm $inst_name $pin] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set start_time [clock seconds]
set held 0
set taps {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $rerouted} continue
    if {$name in $tapped} {
        set xs {}
        set ys {}
        foreach pin [dict get $gains $name] {
            lassign [pin_centre $pin] x y
            lappend xs $x
            lappend ys $y
        }
        set near [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        dict set taps $name [hold_net $net $near [llength [lsearch -all -exact $tap_moves $name]]]
    } else {
        hold_net $net
    }
    incr held
}
puts $report "held $held nets as special wiring in [expr {[clock seconds] - $start_time}] s"

# Edits, inside an incremental global route
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -start_incremental -critical_nets_percentage 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco_metal: new net $name exists already" }
    odb::dbNet_create $block $name
}

# A tapped net's new pins go on a scratch net, whose other pin is the held
# segment that it taps.
set scratch_nets {}
dict for {name tap} $taps {
    lassign $tap kind layer x1 y1 x2 y2
    set scratch [odb::dbNet_create $block eco_tap_$name]
    set bterm [odb::dbBTerm_create $scratch eco_tap_$name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict set scratch_nets $name [$scratch getName]
    puts $report [format "tap %s on %s at %.3f %.3f %.3f %.3f" $name [$layer getName] \
        [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}
foreach edit $eco_edits {
    lassign $edit inst_name pin net_name
    set iterm [find_iterm $inst_name $pin]
    $iterm disconnect
    if {[dict exists $scratch_nets $net_name]} { set net_name [dict get $scratch_nets $net_name] }
    $iterm connect [$block findNet $net_name]
}
global_route -end_incremental

# Antennas are not cured here, since a cure may add a diode cell. The final
# database's antenna check counts them.
# A spare pin that held metal shuts in stops the route (DRT-0073), and its
# spare is then left free in the next mapping.
if {[catch {detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer -skip_antennas -no_timing} message]} {
    if {[string match *DRT-0073* $message]} {
        error "eco_metal: a spare pin has no way in; its spare is avoided in the next mapping"
    }
    error $message
}

# A tap leaves marks between the held net and its scratch net, which are
# one net again once spliced, and marks among held wires alone were there
# before: neither counts. Held wires are special here, and some marks
# against them are not marks on the real layout, so the routed nets' marks
# are listed and the final database's check decides.
set routed_nets [concat $rerouted [dict values $scratch_nets]]
set violations 0
set text [read [open $build/reports/eco_route_drc.rpt]]
foreach record [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set nets {}
    set routed 0
    foreach {-> name} [regexp -all -inline {net:(\S+)} $record] {
        if {$name in $routed_nets} { set routed 1 }
        regsub {^eco_tap_} $name {} name
        if {$name ni $nets} { lappend nets $name }
    }
    if {!$routed || ([llength $nets] == 1 && [lindex $nets 0] in $tapped)} continue
    incr violations
    puts $report "violation [string trim [lindex [split $record \n] 0]] [join $nets { }]"
}

foreach name $rerouted { puts $report "rerouted $name" }
foreach name $tapped { puts $report "tapped $name" }
puts $report "route_violations $violations"
close $report
write_def $build/eco_scratch.def
