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

# tile-right flush: every CTU row ends in a flush, with the side stream as far ahead as side_ready allows and
# dbk and win held at the tile edge (edge_ports: 1 dbk, 2 win, 3 both)
FLUSH_NAMES := column64 column128
FLUSH_LEAD := +side_lead=1000000 +pictures=3 +flush_probe
FLUSH_1 := $(FLUSH_LEAD)
FLUSH_2 := $(FLUSH_LEAD) +rec_gap=20 +edge_hold=600
FLUSH_3 := $(FLUSH_LEAD) +win_gap=10 +edge_hold=3000 +edge_ports=1
FLUSH_4 := $(FLUSH_LEAD) +dbk_gap=10 +edge_hold=3000 +edge_ports=2
FLUSH_5 := $(FLUSH_LEAD) +rec_gap=60 +dbk_gap=50 +win_gap=50 +edge_hold=1500 +edge_at=1
FLUSH_6 := $(FLUSH_LEAD) +side_gap=50 +dbk_gap=20 +edge_hold=200 +edge_at=1 +reset_after=3000

.PHONY: run flush synth clean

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

# the tile-right flush and its ctu context under the side stream's greatest lead and back-pressure at the tile edge
flush: $(BENCH)
	rm -f $(BUILD)/flush.log
	python3 geometries.py --out $(BUILD)/cases > /dev/null
	for name in $(FLUSH_NAMES); do \
		folder=$(BUILD)/cases/$$name; \
		for args in "+seed=1 $(FLUSH_1)" "+seed=2 $(FLUSH_2)" "+seed=3 $(FLUSH_3)" "+seed=4 $(FLUSH_4)" \
				"+seed=5 $(FLUSH_5)" "+seed=6 $(FLUSH_6)"; do \
			seed=$${args%% *}; \
			label=$$(echo "$$args" | sed 's| $(FLUSH_LEAD)||'); \
			$(BENCH) +verilator+rand+reset+2 +verilator+seed+$${seed#+seed=} +case=$$folder $$args \
				+windows=$(BUILD)/$$name.flush.windows > $(BUILD)/$$name.flush.out || exit 1; \
			grep -E '^(ERROR|FAIL|PASS|FLUSH)' $(BUILD)/$$name.flush.out | sed "s|^|$$name $$label: |"; \
			python3 windows.py $$folder $(BUILD)/$$name.flush.windows --pictures 3 | tail -1; \
		done; \
	done | tee $(BUILD)/flush.log
	test $$(grep -cE '^[a-z0-9]+ [^:]*: PASS' $(BUILD)/flush.log) -eq $$(( 6 * $(words $(FLUSH_NAMES)) ))
	test $$(grep -cE '^[a-z0-9]+ [^:]*: FLUSH' $(BUILD)/flush.log) -eq $$(( 6 * $(words $(FLUSH_NAMES)) ))
	! grep -qE '(ERROR|FAIL)' $(BUILD)/flush.log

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
