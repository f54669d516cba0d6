ROOT := ../../..
BUILD := $(ROOT)/build/dbf
BENCH := $(BUILD)/obj/Vdbf_tb
CASES := $(ROOT)/tests/cases
NAMES := workload inter edges merge settings wrongsign
EXTRA := bottom16 bottom48 single16 single64 row48 slices
UNITS := ilf_ingress ilf_dbf ilf_dbk_out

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

# gaps in percent on rec, side, dbk and win, and how many blocks the side stream may lead the samples
STALLS_1 := +rec_gap=30 +side_gap=30 +dbk_gap=30 +win_gap=30
STALLS_2 := +rec_gap=50 +side_gap=10 +dbk_gap=60 +win_gap=20 +side_lead=8
STALLS_3 := +rec_gap=70 +side_gap=70
STALLS_4 := +side_gap=95 +dbk_gap=80 +win_gap=90

.PHONY: run synth clean

$(BENCH): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique \
		-Wno-fatal --top-module dbf_tb -Mdir $(BUILD)/obj $(SOURCES)

# every case free-running, under stalls and with a core reset part way, from random power-up contents
run: $(BENCH)
	rm -f $(BUILD)/run.log
	python3 geometries.py --out $(BUILD)/cases > /dev/null
	for name in $(NAMES) $(EXTRA); do \
		folder=$(CASES)/$$name; \
		[ -d $$folder ] || folder=$(BUILD)/cases/$$name; \
		for args in "+seed=1" "+seed=2 $(STALLS_1)" "+seed=3 $(STALLS_2)" "+seed=4 $(STALLS_3)" \
				"+seed=5 $(STALLS_4)" "+seed=6 +reset_after=1234 $(STALLS_1)"; do \
			seed=$${args%% *}; \
			$(BENCH) +verilator+rand+reset+2 +verilator+seed+$${seed#+seed=} +case=$$folder $$args \
				+windows=$(BUILD)/$$name.windows +intervals > $(BUILD)/$$name.out || exit 1; \
			grep -E '^(ERROR|FAIL|PASS|FIGURE)' $(BUILD)/$$name.out | sed "s|^|$$args: |"; \
			python3 windows.py $$folder $(BUILD)/$$name.windows | tail -1; \
		done; \
	done | tee $(BUILD)/run.log
	$(BENCH) +case=$(CASES)/workload +pictures=3 +seed=7 $(STALLS_1) +windows=$(BUILD)/pictures.windows \
		| grep -E '^(ERROR|FAIL|PASS)' | sed 's|^|three pictures: |' | tee -a $(BUILD)/run.log
	python3 windows.py $(CASES)/workload $(BUILD)/pictures.windows --pictures 3 | tail -1 | tee -a $(BUILD)/run.log
	! grep -qE '(ERROR|FAIL)' $(BUILD)/run.log

# each unit mapped to ASAP7 LVT at SS and timed against the core clock
synth:
	mkdir -p $(BUILD)/synth
	for top in $(UNITS); do \
		TOP=$$top OUT=$(BUILD)/synth yosys -q -c synth.tcl > $(BUILD)/synth/$$top.log || exit 1; \
		TOP=$$top OUT=$(BUILD)/synth sta -no_init -exit timing.tcl > $(BUILD)/synth/$$top.timing || exit 1; \
	done
	grep -E 'cells$$|DFF|ICG|fake' $(BUILD)/synth/*.stat
	grep -E '^Path group|(MET|VIOLATED)\)$$' $(BUILD)/synth/*.timing

clean:
	rm -rf $(BUILD)/obj $(BUILD)/synth
