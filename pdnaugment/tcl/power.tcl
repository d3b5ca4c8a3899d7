source [file join $::pdnaugment::scripts load.tcl]
::pdnaugment::load
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Only the ports' drivers and loads come from the mode's constraints. Its clocks would run every ungated clock
# pin at the SDC's rate whatever the workload did.
source $::pdnaugment::ports

# read_vcd needs a clock in the mode. A virtual one reaches no pin, and it goes before any power is found.
create_clock -name pdnaugment_vcd -period 1
read_vcd -scope $::pdnaugment::scope $::pdnaugment::vcd
delete_clock [get_clocks pdnaugment_vcd]

::pdnaugment::open_result $::pdnaugment::out
set pins 0
set annotated 0
set shown 0
foreach inst [sta::network_leaf_instances] {
    set placed [sta::sta_to_db_inst $inst]
    set master [$placed getMaster]
    set cell [$master getName]
    if {[$inst liberty_cell] eq "NULL"} {
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "OUTPUT"} { ::pdnaugment::emit no_liberty $cell; break }
        }
    }
    ::pdnaugment::emit power [$placed getName] $cell [$master isBlock] {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        # This is the activity that the power was found with, whatever was read.
        if {[lindex [get_property $pin activity] 2] in {vcd user}} {
            incr annotated
        } elseif {[incr shown] <= 20} {
            ::pdnaugment::emit unannotated [get_full_name $pin]
        }
    }
}
::pdnaugment::emit pins $pins $annotated
::pdnaugment::close_result
