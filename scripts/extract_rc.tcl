# Parasitic extraction of a routed primula DEF, run by openroad

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's RC values.
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(EXTRACT_SPEF)
