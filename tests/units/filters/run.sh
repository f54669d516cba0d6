#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/filters/unit
mkdir -p $out

python3 tests/units/filters/vectors.py --out $out/vectors --seed ${SEED:-1} --count ${COUNT:-40000}

verilator --binary --timing -j 2 -Wno-fatal --top-module filters_tb --Mdir $out/obj \
  tests/units/filters/filters_tb.sv rtl/ilf_bs.sv rtl/ilf_luma_filter.sv rtl/ilf_chroma_filter.sv
$out/obj/Vfilters_tb +vectors=$out/vectors +seed=${SEED:-1}
