# The top's cells, registers and area by unit, from a netlist that keeps its modules
# usage: tclsh scripts/sizes_by_unit.tcl HIERARCHICAL.v FLAT.v REPORT

lassign $argv hierarchical_netlist flat_netlist report
if {$report eq ""} {
    puts stderr "usage: tclsh scripts/sizes_by_unit.tcl HIERARCHICAL.v FLAT.v REPORT"
    exit 1
}

source flow/platform.tcl
source flow/mseg.tcl

# Units by their instances in the top. Clock gates and reset synchronizers
# are counted by module wherever they stand, so the unit that holds one
# leaves it to their rows.
set units {
    "stream input"        {instances {u_stream_in}}
    "sequencer"           {instances {u_sequencer}}
    "point store"         {instances {u_point_store}}
    "sampler"             {instances {u_sampler}}
    "triad solver"        {instances {u_triad_solver}}
    "refit accumulator"   {instances {u_refit}}
    "SVD unit"            {instances {u_svd}}
    "collector"           {instances {u_collector}}
    "stream output"       {instances {u_stream_out}}
    "long-wire stages"    {instances {u_*_pipe*}}
    "SRAM macros"         {instances {u_point_mem* u_label_mem}}
    "scoring tiles"       {instances {u_tile*}}
    "clock gates"         {modules {mseg_clock_gate*}}
    "reset synchronizers" {modules {mseg_reset_sync*}}
}
set top_row "top level"

# Liberty: area and whether the cell stores state
proc read_liberty_cells {file} {
    global cell_area cell_is_register
    set channel [open $file]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_is_register($cell) 0
        } elseif {$cell ne "" && ![info exists cell_area($cell)] && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
            set cell_area($cell) $area
        } elseif {$cell ne "" && [regexp {^\s*(ff|latch)\s*\(} $line]} {
            set cell_is_register($cell) 1
        }
    }
    close $channel
}

foreach file [concat [liberty_files SS $synth_vts] [macro_liberty_files SS]] {
    if {![file exists $file]} {
        puts stderr "sizes_by_unit: missing Liberty file $file"
        exit 1
    }
    read_liberty_cells $file
}

# Netlist: the instances of each module, as pairs of master and name. Any
# line of another form fails the run, so that no instance is passed over.
proc read_netlist {file} {
    set modules [dict create]
    set channel [open $file]
    set module ""
    set in_header 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {$in_header} {
            set in_header [expr {![string match *\;* $line]}]
        } elseif {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
            set module $name
            dict set modules $module {}
            set in_header [expr {![string match *\;* $line]}]
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master instance]
                  && $master ni {input output inout wire assign}} {
            dict lappend modules $module [list $master $instance]
        } elseif {![regexp {^\s*($|//|/\*|\.|\);|(input|output|inout|wire|assign)\s)} $line]} {
            puts stderr "sizes_by_unit: $file:$number: line not understood: $line"
            exit 1
        }
    }
    close $channel
    return $modules
}

# Cells, registers and area below one module, or of one cell
proc count_master {master} {
    global modules cell_area cell_is_register count_cache
    if {[info exists count_cache($master)]} {
        return $count_cache($master)
    }
    if {[dict exists $modules $master]} {
        set sums {0 0 0.0}
        foreach pair [dict get $modules $master] {
            set sums [add_counts $sums [count_master [lindex $pair 0]]]
        }
    } elseif {[info exists cell_area($master)]} {
        set sums [list 1 $cell_is_register($master) $cell_area($master)]
    } else {
        puts stderr "sizes_by_unit: $master is neither a module nor a Liberty cell"
        exit 1
    }
    set count_cache($master) $sums
    return $sums
}

proc add_counts {a b} {
    lmap x $a y $b { expr {$x + $y} }
}

proc unit_of_module {master} {
    global units
    dict for {unit rule} $units {
        if {[dict exists $rule modules]} {
            foreach pattern [dict get $rule modules] {
                if {[string match $pattern $master]} {
                    return $unit
                }
            }
        }
    }
    return ""
}

# Adds one instance of the top to a row, sending the clock gates and reset
# synchronizers inside it to their own rows.
proc add_instance {row master} {
    global modules rows
    set pulled [unit_of_module $master]
    if {$pulled ne ""} {
        dict set rows $pulled [add_counts [dict get $rows $pulled] [count_master $master]]
        return
    }
    if {![dict exists $modules $master]} {
        dict set rows $row [add_counts [dict get $rows $row] [count_master $master]]
        return
    }
    foreach pair [dict get $modules $master] {
        add_instance $row [lindex $pair 0]
    }
}

proc unit_of_instance {instance} {
    global units
    dict for {unit rule} $units {
        if {[dict exists $rule instances]} {
            foreach pattern [dict get $rule instances] {
                if {[string match $pattern $instance]} {
                    return $unit
                }
            }
        }
    }
    return ""
}

# Hierarchical netlist by unit
set modules [read_netlist $hierarchical_netlist]
if {![dict exists $modules $design_top]} {
    puts stderr "sizes_by_unit: $hierarchical_netlist has no module $design_top"
    exit 1
}

set rows [dict create]
dict for {unit rule} $units {
    dict set rows $unit {0 0 0.0}
}
dict set rows $top_row {0 0 0.0}
set failures {}
set instances_of_unit [dict create]
foreach pair [dict get $modules $design_top] {
    lassign $pair master instance
    set unit [unit_of_instance $instance]
    if {$unit eq ""} {
        set unit [unit_of_module $master]
    }
    if {$unit ne ""} {
        dict lappend instances_of_unit $unit $instance
        add_instance $unit $master
    } elseif {[dict exists $modules $master]} {
        lappend failures "instance $instance ($master) belongs to no unit"
    } else {
        add_instance $top_row $master
    }
}

dict for {unit rule} $units {
    if {[dict exists $rule instances] && ![dict exists $instances_of_unit $unit]} {
        lappend failures "unit $unit has no instance in $design_top"
    }
    if {[lindex [dict get $rows $unit] 0] == 0} {
        lappend failures "unit $unit has no cells"
    }
}

set hierarchical_total [count_master $design_top]
set row_total {0 0 0.0}
dict for {unit sums} $rows {
    set row_total [add_counts $row_total $sums]
}

# Flat netlist of the same design
array unset count_cache
set modules [read_netlist $flat_netlist]
if {![dict exists $modules $design_top]} {
    puts stderr "sizes_by_unit: $flat_netlist has no module $design_top"
    exit 1
}
set flat_total [count_master $design_top]

# Totals must agree: rows with the whole hierarchy, and the hierarchy with
# the flat netlist (area to 0.01 um2, since the sums run in another order).
foreach {name a b} [list rows $row_total $hierarchical_total flat $hierarchical_total $flat_total] {
    lassign $a cells_a registers_a area_a
    lassign $b cells_b registers_b area_b
    if {$cells_a != $cells_b || $registers_a != $registers_b || abs($area_a - $area_b) > 0.01} {
        lappend failures [format "%s total %d cells, %d registers, %.2f um2 against %d, %d, %.2f" \
            $name $cells_a $registers_a $area_a $cells_b $registers_b $area_b]
    }
}

# Report
set out [open $report w]
set line [format "%-22s %8s %10s %10s" unit cells registers area_um2]
puts $out $line
puts $out [string repeat - [string length $line]]
dict for {unit sums} $rows {
    lassign $sums cells registers area
    puts $out [format "%-22s %8d %10d %10.1f" $unit $cells $registers $area]
}
puts $out [string repeat - [string length $line]]
foreach {name sums} [list "sum of rows" $row_total "hierarchical netlist" $hierarchical_total "flat netlist" $flat_total] {
    lassign $sums cells registers area
    puts $out [format "%-22s %8d %10d %10.1f" $name $cells $registers $area]
}
foreach failure $failures {
    puts $out "FAIL $failure"
}
close $out

set channel [open $report]
puts -nonewline [read $channel]
close $channel
if {[llength $failures]} {
    exit 1
}
puts "pass: rows add up to the flat netlist"
