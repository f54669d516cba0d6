export PLATFORM = asap7
export DESIGN_NAME = ilf
export DESIGN_NICKNAME = ilf

export ILF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export ILF_FLOW = $(ILF_ROOT)/flow

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(ILF_ROOT)/rtl/*.sv))
export SDC_FILE = $(ILF_FLOW)/ilf.sdc

# macros
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# LVT comes first, so flops and clock buffers are LVT. RVT also carries the board driver of the port constraints.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS = -noabc
# Memory inference widened the unpacked register arrays, four rows to a word, so flops kept RTL-like names
# for other bits and the comparison with the RTL paired the wrong registers.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export ADDER_MAP_FILE =
# state registers keep the RTL's encoding, so the RTL and the netlist compare register for register
export SYNTH_CANONICALIZE_TCL = $(ILF_FLOW)/synth_canonicalize.tcl
# the flow's SDC only sources the committed one, so ORFS can't read the period from it
export ABC_CLOCK_PERIOD_IN_PS = 833

# floorplan
export PRE_FLOORPLAN_TCL = $(ILF_FLOW)/pre_floorplan.tcl
export IO_CONSTRAINTS = $(ILF_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ILF_FLOW)/macro_place.tcl
export PDN_TCL = $(ILF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ILF_FLOW)/bump_pads.tcl
export MAX_ROUTING_LAYER = M7

# placement
# Close to the uniform density: at 0.20 the logic under the north row packed to where detailed routing left
# most of its 6,330 markers (run r06).
export PLACE_DENSITY_LB_ADDON = 0.08
export PRE_GLOBAL_PLACE_TCL = $(ILF_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(ILF_FLOW)/post_global_place.tcl

# clock tree
# The stock metrics take three minutes a stage at this size. flow/report_stage.tcl reports slack at both corners.
export SKIP_REPORT_METRICS = 1
export PRE_CTS_TCL = $(ILF_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ILF_FLOW)/post_cts.tcl
# Hold is repaired to zero slack. A 10 ps margin took 16,000 buffers after the tree, mostly on scan inputs,
# and the placer could not fit them below the luma row. The repair after global routing adds the margin.
export HOLD_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ILF_FLOW)/pre_global_route.tcl
# The stage's own repairs are legalized within the stock 27 um, which finds no room in the ingress below the
# luma row, so flow/post_global_route.tcl repairs with margins and a wider legalizer, and flow/route_eco.tcl
# swaps threshold voltages for setup after routing on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ILF_FLOW)/post_global_route.tcl

# finishing
# fillers only, because decap cells placed after routing can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL = $(ILF_FLOW)/pre_final_report.tcl
