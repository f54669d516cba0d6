# openroad -threads 1 -no_splash -exit scripts/psm_probe.tcl, with ILF_PROBE_DB (a placed .odb with its .sdc
# beside it), ILF_PROBE_OUT (prefix of the two voltage files) and ILF_PROBE_ACTIVITY (data nets' activity)
#
# A static drop estimate of a placed database, to judge a grid or placement change before routing. It is not
# the sign-off's ir check: the activity is one global value, the macros are scaled to the sign-off's share,
# and the figures are compared only with another run of this probe.
set db_file $::env(ILF_PROBE_DB)
set out $::env(ILF_PROBE_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $db_file
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach flop {DFFHQNH2V2X DFFHQNV2X DFFHQNV4X} {
    read_liberty $lib_dir/asap7sc7p5t_${flop}_${vt}_TT_nldm_FAKE.lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_sdc [file rootname $db_file].sdc

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# cells added at and after the tree are joined to the supplies only by the final report
global_connect

# Propagated default activity runs away in the luma filter's XNOR chains, so data nets take one value.
set_power_activity -global -activity $::env(ILF_PROBE_ACTIVITY) -duty 0.5
estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The macros are scaled to the sign-off's 33 mW of 124. PSM adds a user power to the Liberty power, so the
# setting is the difference.
set macro_scale 0.52
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * ($macro_scale - 1.0)}]
  }
}

analyze_power_grid -net VDD -voltage_file ${out}_vdd.csv
analyze_power_grid -net VSS -voltage_file ${out}_vss.csv
