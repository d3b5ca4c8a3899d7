# tclsh sdc_record.tcl FILE.sdc: print every SDC command of the file, one a line, its words tab-separated

rename source tcl_source
proc source {path} {
    if {[file tail $path] eq "sdc.tcl"} return
    uplevel #0 [list tcl_source $path]
}

proc emit {name words} {
    puts [join [concat [list $name] $words] "\t"]
}

# object queries give back their own command as text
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
