source flow/common.tcl

set stage $::env(RXE_STAGE)
load_stage $stage

# taps, fill and decaps have no logic and no counterpart in the rtl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$stage.v
