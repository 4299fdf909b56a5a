# Worst setup and hold slack of every port, read alike by the layout tool and OpenSTA

# {port {setup SLACK hold SLACK}}, from each input and to each output, with
# none where no path is timed. Extra arguments pick the scene.
proc port_slacks {args} {
    set slacks {}
    foreach {selection ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            foreach {check min_max} {setup max hold min} {
                set worst none
                foreach path [find_timing_paths $selection $port -path_delay $min_max -group_path_count 1 {*}$args] {
                    set slack [get_property $path slack]
                    if {$slack eq "" || abs($slack) > 1e20} continue
                    if {$worst eq "none" || $slack < $worst} { set worst $slack }
                }
                dict set slacks $name $check $worst
            }
        }
    }
    return $slacks
}

proc write_port_slacks {file slacks} {
    set channel [open $file w]
    dict for {port figures} $slacks {
        puts $channel [list $port [dict get $figures setup] [dict get $figures hold]]
    }
    close $channel
}
