ROOT := ../../..
BUILD := $(ROOT)/build/filters/unit
BENCH := $(BUILD)/obj/Vfilters_tb
SEEDS := 1 2 3
COUNT := 40000
UNITS := ilf_bs ilf_luma_filter ilf_chroma_filter

SOURCES := \
	$(ROOT)/rtl/ilf_bs.sv \
	$(ROOT)/rtl/ilf_luma_filter.sv \
	$(ROOT)/rtl/ilf_chroma_filter.sv \
	filters_tb.sv

.PHONY: run icarus vectors synth clean

$(BENCH): $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal --top-module filters_tb -Mdir $(BUILD)/obj $(SOURCES)

vectors:
	for seed in $(SEEDS); do \
		python3 vectors.py --out $(BUILD)/vectors_$$seed --seed $$seed --count $(COUNT) || exit 1; \
	done

run: $(BENCH) vectors
	for seed in $(SEEDS); do \
		$(BENCH) +vectors=$(BUILD)/vectors_$$seed +seed=$$seed | grep -E '^(ERROR|FAIL|PASS|bs)' || exit 1; \
	done | tee $(BUILD)/run.log
	! grep -qE '^(ERROR|FAIL)' $(BUILD)/run.log

# four-state run under the other simulator, on a shorter set
icarus:
	mkdir -p $(BUILD)
	python3 vectors.py --out $(BUILD)/vectors_icarus --seed 11 --count 4000
	iverilog -g2012 -o $(BUILD)/filters_tb.vvp $(SOURCES)
	vvp -n $(BUILD)/filters_tb.vvp +vectors=$(BUILD)/vectors_icarus +seed=11 | tee $(BUILD)/icarus.log
	grep -q '^PASS' $(BUILD)/icarus.log

# each unit alone, mapped to ASAP7 LVT at SS and timed against the core clock
synth:
	mkdir -p $(BUILD)/synth
	for top in $(UNITS); do \
		TOP=$$top OUT=$(BUILD)/synth yosys -q -c synth.tcl > $(BUILD)/synth/$$top.log || exit 1; \
		TOP=$$top OUT=$(BUILD)/synth sta -no_init -exit timing.tcl > $(BUILD)/synth/$$top.timing || exit 1; \
	done
	grep -E 'cells$$|DFF' $(BUILD)/synth/*.stat
	grep -E '^Path group|(MET|VIOLATED)\)$$' $(BUILD)/synth/*.timing

clean:
	rm -rf $(BUILD)
