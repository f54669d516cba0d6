ROOT := ../../..
BUILD := $(ROOT)/build/filters/ring
SEEDS := 1 2 3 4 5 6

SOURCES := \
	$(ROOT)/rtl/ilf_ring_node.sv \
	$(ROOT)/rtl/ilf_config_sync.sv \
	$(ROOT)/rtl/ilf_sync.sv \
	$(ROOT)/rtl/ilf_reset_sync.sv \
	ring_tb.sv

.PHONY: run clean

$(BUILD)/obj/Vring_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique \
		-Wno-fatal --top-module ring_tb -Mdir $(BUILD)/obj $(SOURCES)

# random power-up contents, so the held words start unknown; the slow runs put the core below the ring clock,
# where the handshake rather than the clock ratio keeps the held words still
run: $(BUILD)/obj/Vring_tb
	rm -f $(BUILD)/run_*.log $(BUILD)/slow_*.log
	for seed in $(SEEDS); do \
		$(BUILD)/obj/Vring_tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed > $(BUILD)/run_$$seed.log; \
		$(BUILD)/obj/Vring_tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed +core_period=7.3 \
			> $(BUILD)/slow_$$seed.log; \
	done
	grep -hE '^(ERROR|FAIL|PASS)' $(BUILD)/run_*.log $(BUILD)/slow_*.log | sort | uniq -c
	! grep -qE '^(ERROR|FAIL)' $(BUILD)/run_*.log $(BUILD)/slow_*.log

clean:
	rm -rf $(BUILD)/obj
