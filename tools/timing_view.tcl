# laypnr times the inputs of a gate that share one net as switching together, and sign-off's timer one input at
# a time, which made the early falling arc of hrdata[8] in the r12 views 23.7 ps shorter than the block's timing
set_joint_inputs 0

source flow/views.tcl
