read_db $::pa::odb

# The rules hold no via resistance.
dict for {layer ohms} $::pa::cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::pa::rules
write_spef $::pa::spef.part
file rename -force $::pa::spef.part $::pa::spef
