foreach library $::env(LAYOUT_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

# MODE CONSTRAINTS
# SIGNOFF_MODE has the file hold the test inputs as sign-off does. The port budgets then name the
# register nearest the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
write_sdc $::env(LAYOUT_SDC)
