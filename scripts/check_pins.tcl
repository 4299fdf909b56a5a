# Holds a tile's LEF to abutment: each east pin at its west pin's offset, on
# the same layer, each on its own edge. Exits 1 on a miss.
# usage: tclsh scripts/check_pins.tcl TILE.lef

set lef [lindex $argv 0]
if {$lef eq "" || ![file exists $lef]} {
    puts "check_pins: no LEF '$lef'"
    exit 1
}

# Macro size and the first shape of every pin
set width ""
set pins {}
set pin ""
set layer ""
foreach line [split [read [open $lef]] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set pins $pin direction ""
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
        dict set pins $pin direction $direction
    } elseif {[regexp {^\s*LAYER\s+(\w+)} $line -> layer]} {
    } elseif {![dict exists $pins $pin box] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        dict set pins $pin layer $layer
        dict set pins $pin box [list $x0 $y0 $x1 $y1]
    }
}
if {$width eq "" || ![dict size $pins]} {
    puts "check_pins: no macro size or pins in $lef"
    exit 1
}

proc partner {name} {
    string map {west_scan_in east_scan_out west_ east_ east_scan_out west_scan_in east_ west_} $name
}

set faults {}
set pairs 0
dict for {name pin} $pins {
    if {![string match west_* $name] && ![string match east_* $name]} continue
    set other [partner $name]
    if {![dict exists $pins $other] || ![dict exists $pins $other box]} {
        lappend faults "$name has no partner $other"
        continue
    }
    if {![string match west_* $name]} continue
    incr pairs
    if {![dict exists $pin box]} {
        lappend faults "$name has no shape"
        continue
    }
    set east [dict get $pins $other]
    lassign [dict get $pin box] west_x0 west_y0 west_x1 west_y1
    lassign [dict get $east box] east_x0 east_y0 east_x1 east_y1
    if {[dict get $pin direction] ne "INPUT" || [dict get $east direction] ne "OUTPUT"} {
        lappend faults "$name is [dict get $pin direction] and $other [dict get $east direction]"
    }
    if {[dict get $pin layer] ne [dict get $east layer]} {
        lappend faults "$name on [dict get $pin layer], $other on [dict get $east layer]"
    }
    if {abs($west_x0) > 0.0005 || abs($east_x1 - $width) > 0.0005} {
        lappend faults "$name at x $west_x0 or $other at x $east_x1 is off its edge"
    }
    if {abs($west_y0 - $east_y0) > 0.0005 || abs($west_y1 - $east_y1) > 0.0005} {
        lappend faults "$name at y $west_y0 to $west_y1, $other at y $east_y0 to $east_y1"
    }
}

puts [format "%-4s pin_pairs  %d west and east pairs in %s (%s x %s um)" \
    [expr {[llength $faults] ? "FAIL" : "pass"}] $pairs $lef $width $height]
foreach fault [lrange $faults 0 19] { puts "     $fault" }
if {[llength $faults]} {
    puts "check_pins: [llength $faults] faults"
    exit 1
}
puts "check_pins: all passed"
