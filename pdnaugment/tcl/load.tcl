# Shared by the timing, ports and power sessions.

proc ::pdnaugment::read_parasitics {path} {
    set divider /
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*NAME_MAP*} $line]} break
    }
    close $stream
    # A flat layout keeps slashes inside names, and such a file says so with another divider.
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}

proc ::pdnaugment::load {} {
    suppress_message STA 1212
    foreach lib $::pdnaugment::libs { read_liberty $lib }
    read_db $::pdnaugment::odb
    if {$::pdnaugment::spef ne ""} { ::pdnaugment::read_parasitics $::pdnaugment::spef }
}

# The constraints as the judge applies them.
proc ::pdnaugment::constrain {} {
    set ::clock_tree_built 1

    # A latency on a pin is a wish to the tree builder. Left in, it would make the clock ideal from there on.
    rename ::sta::set_clock_latency_cmd ::sta::unfiltered_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} { unfiltered_clock_latency_cmd $clock $pin {*}$args }
    }

    # 'get_ports *' holds the supply ports too, and a load on one crashes the timer.
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        rename ::sta::set_$command ::sta::unfiltered_$command
        proc ::sta::set_$command {port args} [format {
            if {[port_direction $port] ni {power ground}} { unfiltered_%s $port {*}$args }
        } $command]
    }

    dict for {name value} $::pdnaugment::vars { set ::$name $value; set ::env($name) $value }
    cd $::pdnaugment::root
    foreach file $::pdnaugment::sdc {
        if {[catch { uplevel #0 [list source $file] } message]} {
            set line ?
            regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
            error "$file:$line: $message"
        }
    }
    cd $::pdnaugment::here

    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # An SDC that asked for an arrival keeps each net's reduced model, which a later set_load does not reach.
    if {$::pdnaugment::spef ne ""} { ::pdnaugment::read_parasitics $::pdnaugment::spef }
}

proc ::pdnaugment::ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

proc ::pdnaugment::net_name {pin} {
    if {[$pin is_top_level_port]} {
        set net [[sta::sta_to_db_port [$pin port]] getNet]
        return [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set net [$pin net]
    return [expr {$net eq "NULL" ? "" : [[sta::sta_to_db_net $net] getName]}]
}

# Loaded nets whose pins lack parasitics, counted as the judge counts them
proc ::pdnaugment::parasitics {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }
    set bare {}
    foreach line [split $text \n] { dict set bare [string map {\\ {}} [string trim $line]] 1 }
    set loaded 0
    foreach net [[ord::get_db_block] getNets] {
        set pins [concat [$net getITerms] [$net getBTerms]]
        if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} continue
        set inside [lmap pin [$net getITerms] {
            if {[regexp {^(PAD|COVER)} [[[$pin getMTerm] getMaster] getType]]} continue
            set pin
        }]
        if {[$net getWire] eq "NULL" && ![llength $inside]} continue
        incr loaded
        foreach pin $pins {
            if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} { ::pdnaugment::emit unannotated [$net getName]; break }
        }
    }
    ::pdnaugment::emit loaded $loaded
}

# Results go to a part file first, so that a cut-off session never leaves a whole-looking one.
proc ::pdnaugment::open_result {path} {
    set ::pdnaugment::result $path
    set ::pdnaugment::out [open $path.part w]
}

proc ::pdnaugment::emit {args} { puts $::pdnaugment::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t] }

proc ::pdnaugment::close_result {} {
    ::pdnaugment::emit end
    close $::pdnaugment::out
    file rename -force $::pdnaugment::result.part $::pdnaugment::result
}
