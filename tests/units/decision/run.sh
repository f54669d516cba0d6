#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=${OUT:-build/decision/unit}
mkdir -p $out

python3 tests/units/decision/vectors.py --out $out/vectors --seed ${SEED:-1} --pictures ${PICTURES:-40}

for lanes in ${LANES:-1 2 3 4}; do
  sources="rtl/ilf_decision.sv rtl/ilf_sao_out.sv rtl/ilf_sram_1rw.sv rtl/ilf_clock_gate.sv"

  # READ=yosys runs the bench on the two modules as Yosys reads them
  if [ "${READ:-}" = yosys ]; then
    sources=""
    for top in ilf_decision ilf_sao_out; do
      yosys -q -l $out/read_${top}_$lanes.log -p "read_slang --keep-hierarchy -G DECISION_LANES=$lanes --top $top \
        rtl/$top.sv rtl/ilf_sram_1rw.sv rtl/ilf_clock_gate.sv tb/models/fakeram7_128x64.sv \
        tb/models/ICGx1_ASAP7_75t_L.sv; hierarchy -top $top; proc; opt_clean; rename -top $top; \
        write_verilog -noattr $out/${top}_$lanes.v" > /dev/null
      python3 tests/units/decision/yosys_netlist.py $out/${top}_$lanes.v $out/${top}_${lanes}_read.v
      sources="$sources $out/${top}_${lanes}_read.v"
    done
  fi

  verilator --binary --timing --assert -j 2 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module decision_tb -GLANES=$lanes --Mdir $out/obj_$lanes \
    tests/units/decision/decision_tb.sv $sources tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv \
    tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv > $out/build_$lanes.log
  (cd $out && obj_$lanes/Vdecision_tb +seed=${SEED:-1} +ready=${READY:-70} \
    +verilator+rand+reset+2 +verilator+seed+${SEED:-1})
done
