set top $::env(TOP)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$name.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $out/$top.v
link_design $top

# ideal clocks through the clock gates, and inputs from a neighbouring unit's register through a BUFx2
create_clock -name clk -period 833.33 [get_ports clk]
set_clock_uncertainty 25 [get_clocks clk]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

puts "Path group register to register"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -digits 1
puts "Path group input to register"
report_checks -from $inputs -to [all_registers -data_pins] -format end -digits 1
puts "Path group input to output"
report_checks -from $inputs -to [all_outputs] -format end -digits 1
report_checks -path_delay max -digits 1 -group_path_count 3
