source flow/common.tcl
read_db $::env(RXE_ECO_START)

# taps, fill and decaps carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/eco_frozen.v
