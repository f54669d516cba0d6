# port buffers and the timing-driven placer's buffers join the supply nets, which ORFS leaves to its final report
global_connect

# chains are stitched on the final global placement, so their order follows it
source $::env(ILF_FLOW)/scan_stitch.tcl
