# tclsh sdc_record.tcl FILE.sdc: source the constraints with every SDC command replaced by one that prints it,
# one command a line, its words separated by tabs. Object queries return their own command as text.

rename source tcl_source
proc source {path} {
    if {[file tail $path] eq "sdc.tcl"} return
    uplevel #0 [list tcl_source $path]
}

proc emit {name words} {
    puts [join [concat [list $name] $words] "\t"]
}

foreach query {get_ports get_pins get_nets get_cells get_clocks get_lib_cells all_clocks all_inputs all_outputs
               all_registers} {
    proc $query {args} "return \[concat $query \$args\]"
}

proc at_mean_arrival {clock} {
    return [list -clock $clock]
}

proc unknown {name args} {
    emit $name $args
    return ""
}

tcl_source [lindex $argv 0]
