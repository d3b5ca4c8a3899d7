source [file join $::pa::scripts load.tcl]
::pa::load
::pa::constrain
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::pa::constraints
::pa::open_result $::pa::out

# Endpoints, and the nets of the worst path to each one under the trace limit
foreach side {max min} {
    set limit [dict get $::pa::trace $side]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        set pin [$end pin]
        set slack [::pa::ns [$end slack]]
        ::pa::emit end $side [$end check_role] [$pin is_top_level_port] $slack [get_full_name $pin] \
            [get_full_name [get_property $end startpoint]]
        if {$slack >= $limit} continue
        set nets {}
        foreach step [[$end path] pins] {
            set net [::pa::net_name $step]
            if {$net ne "" && $net ni $nets} { lappend nets $net }
        }
        ::pa::emit path $side [get_full_name $pin] {*}$nets
    }
    ::pa::emit worst $side [::pa::ns [sta::worst_slack_cmd $side]]
}

# Worst slack through each signal net, at its driver
foreach pin [concat [get_pins -hierarchical * -filter "direction == output"] [lmap port [all_inputs] { sta::get_port_pin $port }]] {
    set net [::pa::net_name $pin]
    if {$net eq ""} continue
    ::pa::emit net $net [get_property $pin slack_max] [get_property $pin slack_min]
}

# Electrical limits
foreach kind {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -max_count 100000000 -no_line_splits -digits 6
    set count 0
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s.*\s(-?[\d.]+)\s*\(VIOLATED\)} $line -> pin slack]} {
            ::pa::emit violator $kind $pin $slack
            incr count
        } elseif {[regexp {\(VIOLATED\)} $line]} {
            error "cannot read the $kind report: $line"
        }
    }
    ::pa::emit limit $kind $count
}
::pa::close_result
