ROOT := ../../..
BUILD := $(ROOT)/build/saowin
CASES := $(BUILD)/cases
BENCH := $(BUILD)/obj/Vsao_window_tb
FOUR_STATE := $(BUILD)/sao_window_tb.vvp

RANDOM := 64x16 64x64 128x80 192x96 192x112 256x176
MODEL := workload inter edges merge
STALLS := +window_gap=25 +lane_gap=35 +org_gap=50

SOURCES := \
	$(ROOT)/rtl/ilf_sao_window.sv \
	$(ROOT)/rtl/ilf_org_fetch.sv \
	$(ROOT)/rtl/ilf_clock_gate.sv \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv \
	sao_window_tb.sv

.PHONY: run cases synth clean

$(BENCH): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique \
		-Wno-fatal --top-module sao_window_tb -Mdir $(BUILD)/obj $(SOURCES)

# four-state run: flops start unknown, so an X reaching a lane or a handshake fails the compare
$(FOUR_STATE): $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s sao_window_tb $(SOURCES)

cases:
	for size in $(RANDOM); do \
		python3 windows.py --out $(CASES)/random_$$size --size $$(echo $$size | tr x ' ') || exit 1; \
	done
	for name in $(MODEL); do \
		python3 windows.py --out $(CASES)/$$name --case $$name || exit 1; \
	done

# each case free-running, then with gaps on every handshake, then a reset part way through
run: $(BENCH) $(FOUR_STATE) cases
	for name in $(addprefix random_,$(RANDOM)) $(MODEL); do \
		$(BENCH) +case=$(CASES)/$$name +seed=1 | grep -E '^(ERROR|FAIL|PASS)' || exit 1; \
		$(BENCH) +case=$(CASES)/$$name +seed=2 $(STALLS) | grep -E '^(ERROR|FAIL|PASS)' || exit 1; \
	done | tee $(BUILD)/run.log
	$(BENCH) +case=$(CASES)/random_256x176 +seed=3 +reset_after=3000 $(STALLS) | grep -E '^(ERROR|FAIL|PASS)' \
		| tee -a $(BUILD)/run.log
	$(BENCH) +case=$(CASES)/workload +seed=4 +org_gap=30 | grep -E '^(ERROR|FAIL|PASS|FIGURE)' | tee -a $(BUILD)/run.log
	$(BENCH) +case=$(CASES)/workload +seed=1 | grep -E '^(ERROR|FAIL|PASS|FIGURE)' | tee -a $(BUILD)/run.log
	vvp -n $(FOUR_STATE) +case=$(CASES)/random_128x80 +seed=5 $(STALLS) | grep -E '^(ERROR|FAIL|PASS)' \
		| tee -a $(BUILD)/run.log
	! grep -qE '^(ERROR|FAIL)' $(BUILD)/run.log

synth:
	mkdir -p $(BUILD)/synth
	for top in ilf_sao_window ilf_org_fetch; do \
		TOP=$$top OUT=$(BUILD)/synth yosys -q -c synth.tcl > $(BUILD)/synth/$$top.log || exit 1; \
	done
	grep -E 'cells$$|DFF|ICG' $(BUILD)/synth/*.stat

clean:
	rm -rf $(BUILD)/obj $(CASES)
