# Constraints of one mode with every reference resolved

# Read the slow corner and the routed level
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Source the mode's constraints after the tree and write them out, so that
# the hand-off copy names its reference registers and needs no helper file
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
    source $sdc
}
write_sdc -no_timestamp $::env(VIEW_OUTPUT)
utl::info FLW 961 "Wrote $::env(VIEW_OUTPUT)."
