ROOT := ../../..
BUILD := $(ROOT)/build/stats
SEEDS := 1 2 3 4 5

SOURCES := \
	$(ROOT)/rtl/ilf_stats.sv \
	$(ROOT)/rtl/ilf_eo_class.sv \
	$(ROOT)/rtl/ilf_eo_bank.sv \
	$(ROOT)/rtl/ilf_band_stats.sv \
	$(ROOT)/rtl/ilf_regfile_1r1w.sv \
	$(ROOT)/rtl/ilf_clock_gate.sv \
	$(ROOT)/tb/models/fakeregfile_128x64.sv \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv \
	stats_tb.sv

.PHONY: run clean

$(BUILD)/obj/Vstats_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique \
		-Wno-fatal --top-module stats_tb -Mdir $(BUILD)/obj $(SOURCES)

# random power-up contents, so the clear after reset is exercised
run: $(BUILD)/obj/Vstats_tb
	for seed in $(SEEDS); do \
		$(BUILD)/obj/Vstats_tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed || exit 1; \
	done

clean:
	rm -rf $(BUILD)/obj
