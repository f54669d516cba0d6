SHELL := /bin/bash

.PHONY: synth floorplan place clock_tree global_route route final signoff ci-flow clean-flow

# physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
# Results repeat exactly only at a fixed thread count: the stages run at 7 threads, the router and the repair
# after it at 14.
NUM_CORES ?= 7
RTL ?= rtl/*.sv
RTL_FILES = $(sort $(wildcard $(RTL)))
RESULTS = $(FLOW_DIR)/results/asap7/ilf/base

# The platform sets DONT_USE_CELLS after the design's config.mk, so DFFHQx4, which has no scan twin,
# can only be added here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	VERILOG_FILES='$(abspath $(RTL_FILES))'
STAGE = python3 flow/stage.py --stamps $(FLOW_DIR)/stamps

synth:
	@$(STAGE) yosys --section synthesis --files $(RTL_FILES) flow/synth_canonicalize.tcl $(wildcard $(FLOW_HOME)/scripts/*.tcl) \
		--setting '$(DONT_USE) $(NUM_CORES)' --setting "$$(openroad -version; yosys -V)" \
		--result $(RESULTS)/1_2_yosys.v -- $(ORFS) do-yosys-canonicalize do-yosys
	@# ORFS copies the SDC only in its yosys step, so a changed constraint needs no new synthesis
	@$(STAGE) synth --after yosys --files flow/ilf.sdc constraints/ilf_func.sdc /opt/signoff/sdc.tcl \
		--result $(RESULTS)/1_synth.odb -- cp flow/ilf.sdc $(RESULTS)/1_2_yosys.sdc -- $(ORFS) do-1_synth

floorplan: synth
	@$(STAGE) floorplan --after synth --section floorplan \
		--files flow/pre_floorplan.tcl flow/floorplan.py flow/scan_swap.tcl flow/pins.tcl \
		--result $(RESULTS)/2_1_floorplan.odb -- $(ORFS) do-2_1_floorplan
	@$(STAGE) macros --after floorplan --files flow/macro_place.tcl \
		--result $(RESULTS)/2_2_floorplan_macro.odb -- $(ORFS) do-2_2_floorplan_macro
	@$(STAGE) tapcell --after macros --result $(RESULTS)/2_3_floorplan_tapcell.odb -- $(ORFS) do-2_3_floorplan_tapcell
	@$(STAGE) grid --after tapcell --files flow/pdn.tcl flow/bump_pads.tcl flow/macro_feed.tcl --result $(RESULTS)/2_floorplan.odb \
		-- $(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

place: floorplan
	@$(STAGE) place_skip_io --after grid --section placement --result $(RESULTS)/3_1_place_gp_skip_io.odb \
		-- $(ORFS) do-3_1_place_gp_skip_io
	@$(STAGE) place_pins --after place_skip_io --result $(RESULTS)/3_2_place_iop.odb -- $(ORFS) do-3_2_place_iop
	@$(STAGE) global_place --after place_pins --files flow/pre_global_place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl --result $(RESULTS)/3_3_place_gp.odb \
		-- $(ORFS) do-3_3_place_gp

# Each stage after placement keeps its database, and a report of slack at both corners follows it.
# The report of global routing decides whether detailed routing is worth its hour.
REPORT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl

clock_tree: place
	@$(STAGE) resize --after global_place --section placement --result $(RESULTS)/3_4_place_resized.odb \
		-- $(ORFS) do-3_4_place_resized
	@$(STAGE) detail_place --after resize --section placement --result $(RESULTS)/3_place.odb \
		-- $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	@$(STAGE) clock_tree --after detail_place --section 'clock tree' --files flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl \
		--result $(RESULTS)/4_cts.odb -- $(ORFS) do-4_1_cts do-4_cts
	@$(STAGE) report_clock_tree --after clock_tree --files flow/report_stage.tcl \
		-- $(REPORT) RUN_LOG_NAME_STEM=report_4_cts ILF_STAGE=4_cts ILF_STAGE_SDC=4_cts.sdc

global_route: clock_tree
	@$(STAGE) global_route --after clock_tree --section routing --files flow/pre_global_route.tcl flow/post_global_route.tcl \
		--result $(RESULTS)/5_1_grt.odb -- $(ORFS) do-5_1_grt
	@$(STAGE) report_global_route --after global_route --files flow/report_stage.tcl \
		-- $(REPORT) RUN_LOG_NAME_STEM=report_5_1_grt ILF_STAGE=5_1_grt ILF_STAGE_SDC=5_1_grt.sdc

# ORFS writes 5_2_route.odb, which the route ECO replaces, so the router's own result is kept under another name.
# The router and the stages after it may take more threads than the stages before them, whose results stay
# keyed to NUM_CORES.
# The router runs to its own convergence (ORFS's limit of 64 iterations). At 14 threads it peaked at 46 GB
# of 48 in run r12, so nothing else large runs beside it.
# The route ECO swaps threshold voltages for setup on the extracted route and changes nothing else, so no
# wire moves. A repair that added and moved cells and routed again (run r13) lost its gains in the new route.
ROUTE_CORES ?= 14
ROUTE_ITERATIONS ?= 64
ROUTE = $(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS)
route: global_route
	@$(STAGE) detail_route --after global_route --setting '$(ROUTE_CORES) $(ROUTE_ITERATIONS)' \
		--result $(RESULTS)/5_2_detail_route.odb \
		-- $(ROUTE) do-5_2_route -- cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_detail_route.odb
	@$(STAGE) route_eco --after detail_route --files flow/route_eco.tcl flow/extract_spef.tcl \
		--setting '$(ROUTE_CORES)' --result $(RESULTS)/5_2_route.odb \
		-- $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	@$(STAGE) fill --after route_eco --section finishing --result $(RESULTS)/5_route.odb \
		-- $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

final: route
	@$(STAGE) final --after fill --section finishing --files flow/pre_final_report.tcl --result $(RESULTS)/6_final.odb \
		-- $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@$(STAGE) gds --after final --result $(RESULTS)/6_final.gds -- $(ORFS) do-gds
	@$(STAGE) report_final --after final --files flow/report_stage.tcl \
		-- $(REPORT) RUN_LOG_NAME_STEM=report_6_final ILF_STAGE=6_final ILF_STAGE_SDC=6_final.sdc

# The whole sign-off: the command on the final database, then the project's own checks. Every check runs,
# and any failure fails the target. SIGNOFF_FLAGS passes --record or --release to the command.
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run signoff/ilf.toml -D flow=$(FLOW_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan || status=1; \
	python3 scripts/check_vt_mix.py $(RESULTS)/6_final.v || status=1; \
	python3 scripts/check_short_gaps.py --gds $(RESULTS)/6_final.gds --report build/signoff/short_gaps.rpt || status=1; \
	python3 scripts/ir_maps.py build/signoff/ilf/ir --out build/signoff/ir_maps || status=1; \
	python3 scripts/reset_sim.py $(RESULTS)/6_final.v --build build/signoff/reset_sim || status=1; \
	python3 scripts/scan_shift_sim.py $(RESULTS)/6_final.v --report $(FLOW_DIR)/reports/asap7/ilf/base/scan_chains.rpt \
		--build build/signoff/scan_shift || status=1; \
	exit $$status

# views for the chip, from the final database: each timing model in a session of its own, one corner loaded
HANDOFF_DIR ?= build/handoff
HANDOFF = $(ORFS) ILF_HANDOFF=$(abspath $(HANDOFF_DIR)) run

.PHONY: handoff
handoff: final
	mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/ilf.gds
	$(HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract
	for corner in SS TT FF; do \
		$(HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_model.tcl RUN_LOG_NAME_STEM=handoff_model_$$corner ILF_CORNER=$$corner || exit 1; \
	done
	for mode in func shift; do \
		$(HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode ILF_MODE=$$mode || exit 1; \
	done
	@# the IR maps at 1.25 times the workload's power come from the sign-off run's ir check (make signoff)
	@status=0; \
	$(HANDOFF) RUN_SCRIPT=$(CURDIR)/scripts/check_lef.py RUN_LOG_NAME_STEM=check_lef || status=1; \
	$(HANDOFF) RUN_SCRIPT=$(CURDIR)/scripts/check_liberty.py RUN_LOG_NAME_STEM=check_liberty || status=1; \
	python3 scripts/ir_maps.py build/signoff/ilf/ir --out $(HANDOFF_DIR)/ir_maps || status=1; \
	exit $$status

# every check runs, and any failure fails the target
ci-flow: place
	@status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func ILF_MODE=func || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift ILF_MODE=shift || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_chains.py RUN_LOG_NAME_STEM=check_scan_chains || status=1; \
	openroad -python -exit scripts/check_short_gaps.py --odb $(RESULTS)/3_3_place_gp.odb \
		--report $(FLOW_DIR)/reports/asap7/ilf/base/short_gaps.rpt || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)

# verification

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -j $(NUM_CORES)
BENCH_RUNS = "+test=workload" "+test=inter" "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=edges" \
	"+test=reset" "+test=ringreset" "+test=settings" "+test=wrongsign" "+test=merge" "+test=lateside" "+test=sameedge"

.PHONY: test docs bench lanes cases model-check short-gap-cases signoff-function signoff-early

BENCH_DIR ?= build/bench
bench:
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module ilf_tb -Mdir $(BENCH_DIR)/obj -o bench tb/models/*.sv rtl/*.sv tb/ilf_tb.sv > $(BENCH_DIR)/build.log
	@# a run passes on a last line of BENCH PASS with no BENCH FAIL before it
	for run in $(BENCH_RUNS); do \
		verdicts=$$($(BENCH_DIR)/obj/bench $$run +period_ns=0.83333 | grep -E "^BENCH (PASS|FAIL)"); \
		if grep -q "^BENCH FAIL" <<< "$$verdicts" || [ "$$(tail -n 1 <<< "$$verdicts")" != "BENCH PASS" ]; then echo "FAIL $$run"; exit 1; fi; \
		echo "pass $$run"; \
	done

# the bench cannot override parameters, so each lane count builds a copy of the top
lanes:
	for lanes in 1 4; do \
		mkdir -p build/lanes/$$lanes; \
		sed 's/parameter int DECISION_LANES = [0-9]/parameter int DECISION_LANES = '$$lanes'/' rtl/ilf.sv > build/lanes/$$lanes/ilf.sv; \
		verilator $(VERILATOR_FLAGS) --top-module ilf_tb -Mdir build/lanes/$$lanes/obj -o bench tb/models/*.sv \
			$$(ls rtl/*.sv | grep -v 'rtl/ilf.sv') build/lanes/$$lanes/ilf.sv tb/ilf_tb.sv > build/lanes/$$lanes/build.log || exit 1; \
		for run in "+test=workload" "+test=edges"; do \
			echo "lanes $$lanes $$run: $$(build/lanes/$$lanes/obj/bench $$run +period_ns=0.83333 | grep -E 'FIGURE|BENCH' | tr '\n' ' ')"; \
		done; \
	done

cases:
	python3 model/gen_cases.py

model-check:
	python3 -m model.selftest
	python3 model/gen_cases.py --check

# the spacing check of M8 and M9 at short edges, on small layouts whose verdicts are known
short-gap-cases:
	python3 scripts/short_gap_cases.py --build build/short_gap_cases

signoff-function:
	signoff run signoff/ilf.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

signoff-early: place
	signoff run signoff/ilf.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

test: docs model-check short-gap-cases signoff-function ci-flow signoff-early
	@echo "test: 6 passed, 0 failed"

# every document builds without a docutils warning
docs:
	python3 scripts/check_docs.py
