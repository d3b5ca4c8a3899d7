source [file join $::pdnaugment::scripts load.tcl]
::pdnaugment::load
::pdnaugment::constrain
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::pdnaugment::constraints
::pdnaugment::open_result $::pdnaugment::out

# Endpoints, and the nets of the worst path to each one under the trace limit
foreach side {max min} {
    set limit [dict get $::pdnaugment::trace $side]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        set pin [$end pin]
        set slack [::pdnaugment::ns [$end slack]]
        ::pdnaugment::emit end $side [$end check_role] [$pin is_top_level_port] $slack [get_full_name $pin] \
            [get_full_name [get_property $end startpoint]]
        if {$slack >= $limit} continue
        set nets {}
        foreach step [[$end path] pins] {
            set net [::pdnaugment::net_name $step]
            if {$net ne "" && $net ni $nets} { lappend nets $net }
        }
        ::pdnaugment::emit path $side [get_full_name $pin] {*}$nets
    }
    ::pdnaugment::emit worst $side [::pdnaugment::ns [sta::worst_slack_cmd $side]]
}

# Worst slack through each signal net, at its driver
foreach pin [concat [get_pins -hierarchical * -filter "direction == output"] [lmap port [all_inputs] { sta::get_port_pin $port }]] {
    set net [::pdnaugment::net_name $pin]
    if {$net eq ""} continue
    ::pdnaugment::emit net $net [get_property $pin slack_max] [get_property $pin slack_min]
}

::pdnaugment::parasitics

# Electrical limits
foreach kind {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -max_count 100000000 -no_line_splits -digits 6
    set count 0
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s.*\s(-?[\d.]+)\s*\(VIOLATED\)} $line -> pin slack]} {
            ::pdnaugment::emit violator $kind $pin $slack
            incr count
        } elseif {[regexp {\(VIOLATED\)} $line]} {
            error "cannot read the $kind report: $line"
        }
    }
    ::pdnaugment::emit limit $kind $count
}

# Nets of the pins nearest their slew limit, which the selection guards
sta::redirect_string_begin
report_check_types -max_slew -max_count 2000 -no_line_splits -digits 6
foreach line [split [sta::redirect_string_end] \n] {
    if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)} $line -> name slack]} continue
    if {$slack >= 0.030} break
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { set pin [sta::get_port_pin [sta::find_port $name]] }
    ::pdnaugment::emit near max_slew [::pdnaugment::net_name $pin] $slack
}
::pdnaugment::close_result
