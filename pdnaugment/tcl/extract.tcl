read_db $::pdnaugment::odb

# The rules hold no via resistance.
dict for {layer ohms} $::pdnaugment::cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::pdnaugment::rules
write_spef $::pdnaugment::spef.part
file rename -force $::pdnaugment::spef.part $::pdnaugment::spef
