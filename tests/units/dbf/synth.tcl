yosys -import

set root [file normalize [file join [file dirname [info script]] ../../..]]
set top $::env(TOP)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sequential $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set combinational [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set macros [list fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64]

read_liberty -lib $sequential
foreach lib $combinational {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}

# the deblocking unit's count includes the filter cores and the bS tables it instantiates
set sources [list $root/rtl/$top.sv $root/rtl/ilf_clock_gate.sv]
if {$top eq "ilf_dbf"} {
  lappend sources $root/rtl/ilf_bs.sv $root/rtl/ilf_luma_filter.sv $root/rtl/ilf_chroma_filter.sv
}
if {$top eq "ilf_ingress"} {
  lappend sources $root/rtl/ilf_sram_1rw.sv $root/rtl/ilf_regfile_1r1w.sv
}
read_slang --top $top {*}$sources
synth -top $top -flatten

# no fractional drive strengths, scan flops or clock gates in mapping, since scan stitching swaps the flops later
dfflibmap -liberty $sequential -dont_use SDF* -dont_use ICG*
set constraints [open $out/$top.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out/$top.constr -D 833]
foreach lib $combinational {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets -ports

set stat_args [list -liberty $sequential]
foreach lib $combinational {
  lappend stat_args -liberty $lib
}
foreach macro $macros {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
tee -o $out/$top.stat stat {*}$stat_args
write_verilog -noattr $out/$top.v
