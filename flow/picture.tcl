# Picture of a routed level from its DEF, for the documents

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level.tcl
source flow/${level}_picture.tcl

read_lef $tech_lef
foreach lef [cell_lef_files $pnr_vts] { read_lef $lef }
if {[llength [info procs macro_lef_files]]} {
    foreach lef [macro_lef_files] { read_lef $lef }
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Fill and taps hide the rows, so they are left out of the picture.
foreach inst [$block getInsts] {
    if {[string match {DECAP*} [[$inst getMaster] getName]] || [string match {FILLER*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Display
# The supply grid covers the whole die, so it is hidden, and the signal
# routing is drawn in one dark grey. Pin and obstruction shapes inside the
# instances are hidden, which leaves the macros as named outlines. Names are
# drawn for the macros only, but a level without macros is drawn so large
# that its cells would get theirs.
gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
        gui::set_display_controls Layers/[$layer getName] color $picture_wire_color
    } elseif {[$layer getType] eq "CUT"} {
        gui::set_display_controls Layers/[$layer getName] visible false
    }
}
gui::set_display_controls Misc/Instances/Pins visible false
gui::set_display_controls Misc/Instances/Blockages visible false
gui::set_display_controls Misc/Regions visible false
gui::set_display_controls Misc/Instances/Names visible [expr {[dict size $picture_macro_colors] > 0}]

# Units by name
# The GUI highlights in a fixed palette of 16 groups, so a colour is taken by
# its place in it.
proc highlight_group {color} {
    set palette {green yellow cyan magenta red dark_green dark_magenta blue orange purple lime teal pink brown indigo turquoise}
    set index [lsearch -exact $palette $color]
    if {$index < 0} {
        error "picture: $color is not a highlight colour"
    }
    return $index
}

set others {}
set islands {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_group([$inst getName]) [highlight_group [dict get $picture_macro_colors [$master getName]]]
        continue
    }
    if {1 in [lmap pattern $physical_cells { string match $pattern [$master getName] }]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name -> number]} {
        dict lappend islands $number $inst
        continue
    }
    foreach {unit color anchor patterns} $picture_units {
        if {1 in [lmap pattern $patterns { string match $pattern $name }]} {
            set group($name) [highlight_group $color]
            break
        }
    }
    if {![info exists group($name)]} {
        lappend others $inst
    }
}

# A unit that matched no register is a stale pattern, not an empty unit.
foreach {unit color anchor patterns} $picture_units {
    if {[highlight_group $color] ni [lmap {name index} [array get group] { set index }]} {
        error "picture: no register matches unit $unit ($patterns)"
    }
}
set named [array size group]

# Logic between the registers
# Synthesis flattened the units, so only their registers keep the unit's name.
# Every other cell takes the unit that most of its neighbours belong to, over
# signal nets of up to 16 pins, until no cell changes. Wider nets (resets,
# enables) would tie unrelated cells together, so they are left out.
foreach inst $others {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > 16} {
            continue
        }
        foreach other $iterms {
            lappend list [[$other getInst] getName]
        }
    }
    set neighbours([$inst getName]) $list
}

while 1 {
    set taken {}
    foreach name [lsort [array names neighbours]] {
        if {[info exists group($name)]} {
            continue
        }
        array unset count
        foreach other $neighbours($name) {
            if {[info exists group($other)]} {
                incr count($group($other))
            }
        }
        set best -1
        set most 0
        foreach index [lsort -integer [array names count]] {
            if {$count($index) > $most} {
                set best $index
                set most $count($index)
            }
        }
        if {$best >= 0} {
            lappend taken $name $best
        }
    }
    if {![llength $taken]} {
        break
    }
    array set group $taken
}
puts "picture: [array size neighbours] cells without a unit name, [expr {[array size group] - $named}] of them joined to a unit"

foreach name [array names group] {
    gui::highlight_inst $name $group($name)
}
foreach name [array names macro_group] {
    gui::highlight_inst $name $macro_group($name)
}

# Unit labels
# Each unit is named at the median of its cells' centres, unless its anchor
# is none.
set dbu [$block getDbUnitsPerMicron]
foreach {unit color anchor patterns} $picture_units {
    if {$anchor eq "none"} {
        continue
    }
    set index [highlight_group $color]
    set xs {}
    set ys {}
    foreach name [array names group] {
        if {$group($name) == $index} {
            set box [[$block findInst $name] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set middle [expr {[llength $xs] / 2}]
    set x [expr {double([lindex [lsort -integer $xs] $middle]) / $dbu}]
    set y [expr {double([lindex [lsort -integer $ys] $middle]) / $dbu}]
    add_label -position [list $x $y] -anchor $anchor -color white -size $picture_label_size $unit
}

# Macro labels
# Narrow macros are too slim for the GUI's own name, so they get a short one.
foreach {name text} $picture_macro_labels {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no macro $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size $picture_label_size $text
}

# Spare islands
# An island is a few microns wide, so each also gets a marker at its middle.
set spare_group [highlight_group $picture_spare_color]
dict for {number insts} $islands {
    set xs {}
    set ys {}
    foreach inst $insts {
        gui::highlight_inst [$inst getName] $spare_group
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size $picture_spare_size +
}
puts "picture: [dict size $islands] spare islands"

# Spares that an ECO used, in a colour of their own
if {[info exists ::env(PICTURE_SPARES_USED)]} {
    set used_group [highlight_group $picture_used_color]
    set used 0
    foreach line [split [read [open $::env(PICTURE_SPARES_USED)]] \n] {
        if {![regexp {^(spare_\d+_\w+)} $line -> name]} continue
        if {[$block findInst $name] eq "NULL"} { error "picture: no spare $name" }
        gui::highlight_inst $name $used_group
        incr used
        set box [[$block findInst $name] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color red -size $picture_spare_size o
    }
    puts "picture: $used spares in use"
}

# The GUI only warns when it can't write the image.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
file delete $::env(PICTURE)
save_image -area $area -width $picture_width $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
    error "picture: $::env(PICTURE) was not written"
}
