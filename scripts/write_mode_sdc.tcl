source flow/common.tcl
load_stage fill
set ::clock_tree_built 1
load_timing

# constraints of one mode against the final clock tree, with the
# port budgets' reference pins resolved
write_sdc $::env(RXE_VIEW)
