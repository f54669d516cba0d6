# The outline is sized on the scan netlist as it enters the floorplan, so dead logic goes and the flops
# become scan flops first. ORFS repeats the dead-logic sweep, which then finds nothing.
eliminate_dead_logic
source $::env(ILF_FLOW)/scan_swap.tcl
write_db $::env(OBJECTS_DIR)/scan_netlist.odb

exec $::env(OPENROAD_EXE) -python -exit -no_splash $::env(ILF_FLOW)/floorplan.py \
  $::env(OBJECTS_DIR)/scan_netlist.odb $::env(OBJECTS_DIR)/floorplan.tcl >@ stdout 2>@ stderr
source $::env(OBJECTS_DIR)/floorplan.tcl
