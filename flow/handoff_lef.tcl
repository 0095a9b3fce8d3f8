read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
