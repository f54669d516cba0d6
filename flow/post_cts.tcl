# Port budgets count from the built tree's mean arrival, so the constraints are read again now that the clocks
# propagate. SDC_FILE is gone by this stage, hence the flow's own path.
set ::clock_tree_built 1
source $::env(ILF_FLOW)/ilf.sdc
repair_timing_helper
detailed_placement
