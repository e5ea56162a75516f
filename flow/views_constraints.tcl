# Constraints of one mode, written out flat for chip integration

set design grundy_xpic
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets name the register nearest the mean clock arrival as their
# reference pin, so the written file sources no other script
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 4 $views_dir/${design}_$mode.sdc
