ROOT := ../../..
BUILD := $(ROOT)/build/dbf
BENCH := $(BUILD)/obj/Vdbf_tb
CASES := $(ROOT)/tests/cases

SOURCES := \
	$(ROOT)/rtl/ilf_ingress.sv \
	$(ROOT)/rtl/ilf_dbf.sv \
	$(ROOT)/rtl/ilf_dbk_out.sv \
	$(ROOT)/rtl/ilf_bs.sv \
	$(ROOT)/rtl/ilf_luma_filter.sv \
	$(ROOT)/rtl/ilf_chroma_filter.sv \
	$(ROOT)/rtl/ilf_sram_1rw.sv \
	$(ROOT)/rtl/ilf_regfile_1r1w.sv \
	$(ROOT)/rtl/ilf_clock_gate.sv \
	$(wildcard $(ROOT)/tb/models/*.sv) \
	dbf_tb.sv

.PHONY: run clean

$(BENCH): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique \
		-Wno-fatal --top-module dbf_tb -Mdir $(BUILD)/obj $(SOURCES)

clean:
	rm -rf $(BUILD)/obj
