source [file join $::pdnaugment::scripts load.tcl]
::pdnaugment::load
::pdnaugment::constrain
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::pdnaugment::constraints
::pdnaugment::open_result $::pdnaugment::out

# Endpoints, and the nets of the worst path to each one under the trace limits
set guard [dict get $::pdnaugment::trace guard]
set count [dict get $::pdnaugment::trace count]
foreach side {max min} {
    set floor [dict get $::pdnaugment::trace $side]
    set checks {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        set pin [$end pin]
        set slack [::pdnaugment::ns [$end slack]]
        set role [$end check_role]
        set port [$pin is_top_level_port]
        ::pdnaugment::emit end $side $role $port $slack [get_full_name $pin] [get_full_name [get_property $end startpoint]]
        set check [expr {$role in {recovery removal {clock gating setup} {clock gating hold}} ? $role : $port}]
        dict lappend checks $check [list $slack $end]
    }

    # Every endpoint under the floor, and up to count endpoints of each check under the guard over its own worst
    dict for {check ends} $checks {
        set ends [lsort -real -index 0 $ends]
        set bar [expr {$guard + max(0.0, [lindex $ends 0 0]) + 0.001}]
        set number 0
        foreach entry $ends {
            lassign $entry slack end
            incr number
            if {$slack >= $floor && ($number > $count || $slack >= $bar)} break
            set nets {}
            foreach step [[$end path] pins] {
                set net [::pdnaugment::net_name $step]
                if {$net ne "" && $net ni $nets} { lappend nets $net }
            }
            ::pdnaugment::emit path $side [get_full_name [$end pin]] {*}$nets
        }
    }
    ::pdnaugment::emit worst $side [::pdnaugment::ns [sta::worst_slack_cmd $side]]
}

# Worst slack through each signal net, at its driver. A net with no load has no path through it, and the timer
# gives its driver a slack made of the input delay alone (-0.6 ns on an unloaded input port of gcd at 3 ns), so it
# is left out.
set block [ord::get_db_block]
foreach pin [concat [get_pins -hierarchical * -filter "direction == output"] [lmap port [all_inputs] { sta::get_port_pin $port }]] {
    set net [::pdnaugment::net_name $pin]
    if {$net eq ""} continue
    set dbnet [$block findNet $net]
    if {[llength [$dbnet getITerms]] + [llength [$dbnet getBTerms]] < 2} continue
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
    ::pdnaugment::emit near max_slew [::pdnaugment::net_name $pin] $slack $name
}
::pdnaugment::close_result
