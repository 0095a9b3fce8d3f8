read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEW_LEF)
read_def $::env(TOP_DEF)

# Opens, dead ends, rings and joints by metal alone.
puts "Wiring faults: [check_wiring]"
