source [file join $::pdnaugment::scripts load.tcl]
suppress_message STA 1212
foreach lib $::pdnaugment::libs { read_liberty $lib }
read_db $::pdnaugment::odb
::pdnaugment::read_parasitics $::pdnaugment::spef
::pdnaugment::open_result $::pdnaugment::out

# Loaded nets whose pins lack parasitics, counted as the judge counts them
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
::pdnaugment::close_result
