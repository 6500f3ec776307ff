# ----------------------------------------------------------------------
# config.mk   ORFS settings of the Sanok-RCU block
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = sanok_rcu
export DESIGN_NICKNAME = sanok_rcu

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# The RTL file list is the one in design.json
export VERILOG_FILES = $(addprefix $(REPO_DIR)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_DIR)/design.json))

# The flow times both modes with one SDC, see sanok_rcu_flow.sdc
export SDC_FILE = $(FLOW_DIR)/sanok_rcu_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The register file has no layout in the kit
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# LVT comes first, so flip-flops and clock buffers are LVT. RVT stays
# loaded for the clock gates and multiplexers that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at SS, and every later step repairs both corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS is given on make's command line by the top Makefile,
# because the platform overwrites it here. It adds DFFHQx4, which Yosys
# would otherwise pick for every flip-flop and which has no scan twin.

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# The kit's full-adder map gives ripple adders that are too slow for the
# probe loop, so arithmetic is left to the final ABC pass, which maps for
# delay at the core period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# core_area.tcl sets the fixed core outline, floorplan.tcl
# places the macros and pins in it, and post_floorplan.tcl brings in the
# scan flip-flops before the taps and the power grid.
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/core_area.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# Core outline in um, fixed at RTL freeze (54% starting utilisation of
# the frozen netlist, width over height 1.5)
export CORE_WIDTH  = 171.828
export CORE_HEIGHT = 114.750

# Rows stop 2 um short of every macro, matching its keep-out
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Signals stay below the M8 and M9 supply mesh. M1 carries only the
# cells' own pins.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# pre_cts.tcl fixes the clock multiplexers at their pins and takes the
# macro clock pins off the clock nets. post_cts.tcl rebuilds the link
# tree (link_tree.tcl) and the core gates' branches (core_tree.tcl),
# hangs the macro clock pins on the trees and repairs hold against the
# port budgets, which only exist once the tree does.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SANOK_FLOW_SDC         = $(FLOW_DIR)/sanok_rcu_flow.sdc

# The clock-slew rule of the tree step. 'slew' sizes clock gates and
# macro clock buffers by their own slew at SS and gives scan_clk one
# buffer at its port, so that every tree pin stays within the
# specification's 60 ps at SS after routing. 'release' is the tree of
# release 1.0.1, which missed that limit at SS.
export CLOCK_TREE_RULE ?= slew

# SLVT, about 15% faster than LVT at SS: with LVT the core tree spread
# from 299 to 356 ps at SS after the floorplan put slot-table registers
# beside the line-store row
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL

# Routed wires raised slews up to 12% over the placement estimate in run
# r09 (scan_en at the slot-table flip-flops), so repair leaves 20%
export SLEW_MARGIN = 20

# Hold is repaired 15 ps past zero at both corners, which covers the TT
# corner between them and the gap to sign-off's extraction
export HOLD_SLACK_MARGIN = 15

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# post_global_route.tcl repairs hold, then setup and hold again, on the
# routed estimate in place of the flow's repair, and names the new
# buffers by cause
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/post_global_route.tcl

# Detailed routing runs its passes until no violation is left. In run
# r06 the stubborn-tiles pass (the eighth) grew from 20 to 49 GB at 11
# threads on 29 violations, so routing was cut after the seventh pass.
# On run r17's global route at 8 threads, the seventh pass still left 7
# violations (signal nets on M3 through the rail via stacks under M9
# straps, at scan-enable pins below them), and the eighth removed all of
# them in 2 minutes, with the peak at 21.4 GB from the first passes.

# ----------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
