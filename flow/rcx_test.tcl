# One DEF extracted with the given rules, for comparing rules files

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(DEF)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF_OUT)
