source flow/common.tcl
load_stage fill
set ::clock_tree_built 1

# the hand-off parasitics ahead of the constraints, so that the reference
# register of the port budgets is picked on the extracted wires
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/$::env(RXE_LEVEL).spef
}
load_timing

# constraints of one mode against the final clock tree, with the
# port budgets' reference pins resolved
write_sdc $::env(RXE_VIEW)
