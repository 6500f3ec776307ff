# ----------------------------------------------------------------------
# Makefile   Build targets of the Sanok-RCU block
# ----------------------------------------------------------------------

ORFS_FLOW ?= /opt/orfs/flow
BUILD     := $(CURDIR)/build/sanok_rcu
NUM_CORES ?= 8

# The platform assigns DONT_USE_CELLS with '=', so only the command line
# can add DFFHQx4. Its first four entries are the platform's own.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(ORFS_FLOW) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) \
  RESULTS_DIR=$(BUILD)/results \
  LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports \
  OBJECTS_DIR=$(BUILD)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Stages after placement run on the results of the stage before, so that
# a change restarts the flow from the stage that it touches. They skip
# the flow's metric reports, whose timing queries do not finish with
# the clock multiplexers ahead of the reference pins.
ORFS_LATE = $(ORFS) SKIP_REPORT_METRICS=1

VIEWS       := $(CURDIR)/build/views
PYTHON      ?= python3
CHECK_ODB   := $(BUILD)/results/6_final.odb

.PHONY: model synth floorplan place cts grt route setup-eco final eco-tree eco-probe-points views clock-slew signoff signoff-checks clean

model:
	$(MAKE) -C model

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS_LATE) do-cts

# Global routing is a target of its own, so that congestion and timing
# are judged before detailed routing starts. Its database is then
# rebuilt from DEF (flow/order_write.tcl, flow/order_read.tcl), so that
# the router sees nets in the same order in every run.
grt:
	$(ORFS_LATE) do-5_1_grt
	mv $(BUILD)/results/5_1_grt.odb $(BUILD)/results/5_1_1_grt_flow.odb
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/order_write.tcl RUN_LOG_NAME_STEM=5_1_2_order_write
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/order_read.tcl RUN_LOG_NAME_STEM=5_1_3_order_read

# Detailed routing runs on 12 threads, the count at which the released
# route was made and repeated. It held 23.1 GB at 12 threads (run r21)
# and 21.4 GB at 8 (run r17).
ROUTE_CORES ?= 12

route:
	$(ORFS_LATE) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(BUILD)/results/5_route.odb $(BUILD)/results/5_5_routed.odb
	$(MAKE) setup-eco

# Setup margin on the routed database by threshold swaps alone, which
# leave the routing as it is. The router's database stays as
# 5_5_routed.odb, so that the stage can run again on its own.
ECO_SETUP_MARGIN ?= 15

setup-eco:
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_extract
	$(ORFS_LATE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_6_setup_eco
	cp $(BUILD)/results/5_6_setup_eco.odb $(BUILD)/results/5_route.odb

final:
	$(ORFS_LATE) do-finish do-gds

# ----------------------------------------------------------------------
# Release 1.1 change
# ----------------------------------------------------------------------

# The patches in eco/ applied to a copy of the tracked files, which gives
# the patched RTL, testbench, models and documents. The released tree
# stays as it is.
ECO_TREE    := $(CURDIR)/build/eco/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | tar -c --null -T - | tar -x -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE) -p1 --forward --quiet < $$patch || exit 1; \
	done

# Cut points of the JOIN_OFF gating in stage P, found by function in a
# final netlist and proven against the patched RTL. The file is written
# for the ECO stage; the script fails when the proof fails.
ECO_NETLIST ?= $(BUILD)/results/6_final.v
ECO_CUTS    := $(CURDIR)/build/eco/probe_points.tcl

eco-probe-points: eco-tree
	$(PYTHON) scripts/eco_probe_points.py $(ECO_NETLIST) $(ECO_TREE) \
	  --out $(ECO_CUTS) --work build/eco/probe_points --threads 3

# Resynthesis of the patched RTL with the release's synthesis settings,
# for the ECO's equivalence check. The copy's own config.mk is used, so
# its design.json names the patched RTL files.
ECO_SYNTH := $(CURDIR)/build/eco/synth

ORFS_ECO_SYNTH = $(MAKE) -C $(ORFS_FLOW) \
  DESIGN_CONFIG=$(ECO_TREE)/flow/config.mk \
  WORK_HOME=$(ECO_SYNTH) \
  RESULTS_DIR=$(ECO_SYNTH)/results \
  LOG_DIR=$(ECO_SYNTH)/logs \
  REPORTS_DIR=$(ECO_SYNTH)/reports \
  OBJECTS_DIR=$(ECO_SYNTH)/objects \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: eco-synth

eco-synth: eco-tree
	rm -rf $(ECO_SYNTH)
	$(ORFS_ECO_SYNTH) synth

# The copy's design description with its paths led into the copy, for
# the ECO's sign-off configuration
ECO_DESIGN := $(CURDIR)/build/eco/design.json

.PHONY: eco-design

eco-design: eco-tree
	$(PYTHON) scripts/eco_design.py --tree $(ECO_TREE) --config signoff/sanok_rcu_eco.toml --out $(ECO_DESIGN)
	$(PYTHON) scripts/eco_design.py --tree $(ECO_TREE) --config signoff/sanok_rcu_eco.toml --release-runs \
	  --out $(CURDIR)/build/eco/design_release_bench.json

# JOIN_OFF ECO on the released routed database. Each step reads the
# result of the step before, in build/eco/results, so that a step can be
# run again on its own. JOIN_OFF_GATES is the cut file of stage P, which
# make eco-probe-points writes from the start database's own netlist
# (lines "eco_gate NET and|or" and "eco_gate_loads NET and|or {PINS}").
ECO_BUILD      := $(CURDIR)/build/eco
ECO_RESULTS    := $(ECO_BUILD)/results
ECO_VIEWS      := $(ECO_BUILD)/views
ECO_CORES      ?= 8
JOIN_OFF_GATES ?= $(ECO_CUTS)

ORFS_ECO = $(MAKE) -C $(ORFS_FLOW) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ECO_BUILD) \
  RESULTS_DIR=$(ECO_RESULTS) \
  LOG_DIR=$(ECO_BUILD)/logs \
  REPORTS_DIR=$(ECO_BUILD)/reports \
  OBJECTS_DIR=$(ECO_BUILD)/objects \
  NUM_CORES=$(ECO_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  SKIP_REPORT_METRICS=1

.PHONY: join-off-eco join-off-start join-off-netlist join-off-route join-off-extract join-off-timing \
  join-off-setup join-off-fill join-off-sdc join-off-final join-off-views join-off-checks

join-off-eco:
	$(MAKE) eco-probe-points
	$(MAKE) join-off-start join-off-netlist join-off-route join-off-extract
	$(MAKE) join-off-timing JOIN_OFF_TIMING=routed
	$(MAKE) join-off-setup join-off-fill join-off-sdc join-off-final join-off-views
	$(MAKE) join-off-timing JOIN_OFF_TIMING=final
	$(MAKE) join-off-checks

join-off-start:
	test -f $(JOIN_OFF_GATES) || { echo "join-off-start: no gate list $(JOIN_OFF_GATES)"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	cp $(BUILD)/results/6_final.odb $(ECO_RESULTS)/eco_0_release.odb
	cp $(BUILD)/results/6_final.sdc $(ECO_RESULTS)/eco_0_release.sdc
	cp $(BUILD)/results/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(BUILD)/results/6_final.spef $(ECO_RESULTS)/eco_0_release.spef

join-off-netlist:
	$(ORFS_ECO) JOIN_OFF_GATES=$(abspath $(JOIN_OFF_GATES)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/join_off_netlist.tcl RUN_LOG_NAME_STEM=eco_1_netlist

# The router rereads the whole block and holds about 20 GB, so it waits
# until 27 GB are free and no other detailed route runs on the machine.
# The brackets keep pgrep from matching this shell's own command line.
ECO_ROUTE_FREE_GB ?= 27

join-off-route:
	while [ $$(free -g | awk '/^Mem:/ {print $$7}') -lt $(ECO_ROUTE_FREE_GB) ] || \
	      pgrep -f "[d]etail_route|[5]_2_route|[5]_4_eco" > /dev/null; do \
	  echo "join-off-route: waiting for memory and for other routers"; sleep 300; \
	done
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/join_off_route.tcl RUN_LOG_NAME_STEM=eco_2_route

join-off-extract:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_3_extract

# Worst setup and hold slack of both modes at SS, TT and FF, on the
# release (JOIN_OFF_TIMING=release), the routed ECO database (routed) or
# the final one (final). The three corners of a mode run side by side.
JOIN_OFF_TIMING ?= routed

join-off-timing:
	for mode in func shift; do \
	  sessions=""; \
	  for corner in SS TT FF; do \
	    $(ORFS_ECO) TIMING_STAGE=$(JOIN_OFF_TIMING) TIMING_CORNER=$$corner TIMING_MODE=$$mode \
	      ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/join_off_timing.tcl \
	      RUN_LOG_NAME_STEM=eco_timing_$(JOIN_OFF_TIMING)_$${corner}_$$mode > /dev/null & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || exit 1; done; \
	done
	cat $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_BUILD)/reports/eco_timing_$(JOIN_OFF_TIMING)_$(corner)_$(mode).rpt)) \
	  > $(ECO_BUILD)/reports/eco_timing_$(JOIN_OFF_TIMING).rpt
	cat $(ECO_BUILD)/reports/eco_timing_$(JOIN_OFF_TIMING).rpt

join-off-setup:
	$(ORFS_ECO) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=eco_4_setup

join-off-fill:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/join_off_fill.tcl RUN_LOG_NAME_STEM=eco_5_fill

# The final stage copies 5_route.sdc, so the flow SDC's pin lists are
# written again on the ECO netlist before it
JOIN_OFF_SDC_ODB ?= 5_route.odb
JOIN_OFF_SDC_OUT ?= 5_route.sdc

join-off-sdc:
	$(ORFS_ECO) JOIN_OFF_SDC_ODB=$(JOIN_OFF_SDC_ODB) JOIN_OFF_SDC_OUT=$(JOIN_OFF_SDC_OUT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/join_off_sdc.tcl RUN_LOG_NAME_STEM=eco_6_sdc

# The release's own final stage and GDS, on the ECO's results
join-off-final:
	$(ORFS_ECO) do-finish do-gds

join-off-views:
	mkdir -p $(ECO_VIEWS)
	for corner in SS TT FF; do \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEWS) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/sanok_rcu.gds
	cp flow/sanok_rcu_func.sdc flow/sanok_rcu_shift.sdc $(ECO_VIEWS)/

ECO_ODB := $(ECO_RESULTS)/6_final.odb

join-off-checks:
	@failed=""; \
	$(PYTHON) scripts/scan_shift_sim.py $(ECO_ODB) --out $(ECO_BUILD)/scan_shift || failed="$$failed scan_shift_sim"; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_ODB) --synth $(BUILD)/results/1_synth.odb || failed="$$failed check_floorplan"; \
	if [ -n "$$failed" ]; then echo "make join-off-checks: failed:$$failed"; exit 1; fi; \
	echo "make join-off-checks: every check passed"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# One session for each corner, so that each timing model is written with
# only its own corner loaded
views:
	mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
	  $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(BUILD)/results/6_final.gds $(VIEWS)/sanok_rcu.gds
	cp flow/sanok_rcu_func.sdc flow/sanok_rcu_shift.sdc $(VIEWS)/

# Clock pin slews at TT by driving net, for judging a tree step before
# routing (SLEW_ODB, and SLEW_SPEF as a path or 'estimate')
SLEW_ODB  ?= $(BUILD)/results/4_cts.odb
SLEW_SPEF ?= estimate

clock-slew:
	$(ORFS_LATE) SLEW_ODB=$(SLEW_ODB) SLEW_SPEF=$(SLEW_SPEF) run \
	  RUN_SCRIPT=$(CURDIR)/flow/clock_slew_estimate.tcl RUN_LOG_NAME_STEM=clock_slew

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole flow from synthesis to GDS and the hand-off views, then the
# sign-off command and the project's own checks on the final database,
# then the release 1.1 ECO on that database and its own sign-off. Every
# check runs even when one before it fails, and the target fails at the
# end, naming the checks that failed.
-include flow/own_checks.mk

signoff:
	$(MAKE) synth floorplan place cts grt route final views
	@failed=""; \
	$(MAKE) signoff-checks || failed="$$failed release"; \
	$(MAKE) eco-synth || failed="$$failed eco_synth"; \
	$(MAKE) join-off-eco || failed="$$failed eco_stage"; \
	$(MAKE) eco-signoff-checks || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: release and ECO signed off"

signoff-checks:
	@failed=""; \
	signoff run signoff/sanok_rcu.toml || failed="$$failed signoff"; \
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_ODB) || failed="$$failed scan_shift_sim"; \
	$(PYTHON) scripts/reset_sim.py || failed="$$failed reset_sim"; \
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ODB) || failed="$$failed check_floorplan"; \
	$(MAKE) check-vt CHECK_ODB=$(CHECK_ODB) || failed="$$failed vt_share"; \
	$(MAKE) check-hold-cells CHECK_ODB=$(CHECK_ODB) || failed="$$failed hold_cells"; \
	$(MAKE) check-clock-tree CHECK_ODB=$(CHECK_ODB) || failed="$$failed clock_tree"; \
	$(PYTHON) scripts/port_timing_check.py --odb $(CHECK_ODB) --views $(VIEWS) \
	  --out build/own_checks/port_timing_report.txt || failed="$$failed port_timing"; \
	if [ -n "$$failed" ]; then echo "make signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "make signoff-checks: every check passed"

# ----------------------------------------------------------------------
# Sign-off of the release 1.1 ECO
# ----------------------------------------------------------------------

# The ECO configuration's sign-off run and the project's own checks on
# the ECO stage's final database. The release bench's twelve runs are
# also run on the ECO netlist, with a description that keeps them. The
# reset simulation runs on the patched RTL of the copy and on the ECO
# database, and checks the JOIN_OFF flip-flop besides the control
# outputs. In the flat netlist the flip-flop is found by its output net,
# which the ECO's netlist step names. The floorplan check starts from
# the release's synthesis and the hold-cell report from the release's
# tree step, which the ECO database descends from. The clock-tree report
# reads the SPEF of the ECO's views.
ECO_CHECKS   := build/eco/own_checks
ECO_DFT      := build/eco/dft
ECO_SPEF     ?= $(ECO_VIEWS)/sanok_rcu_{corner}.spef

# Arguments added to the sign-off run, such as --out or -j
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-signoff-checks

eco-signoff-checks: eco-design
	@failed=""; \
	signoff run signoff/sanok_rcu_eco.toml $(ECO_SIGNOFF_ARGS) || failed="$$failed signoff"; \
	signoff run signoff/sanok_rcu_eco.toml -D design=build/eco/design_release_bench.json --only bench,gatesim \
	  --out build/eco/signoff_release_bench || failed="$$failed release_bench"; \
	$(PYTHON) scripts/scan_shift_sim.py $(ECO_ODB) --out $(ECO_DFT)/scan_shift || failed="$$failed scan_shift_sim"; \
	$(PYTHON) scripts/reset_sim.py --rtl $(ECO_TREE)/rtl --state join_off clk_core u_csr.join_off_reg \
	  --out $(ECO_DFT)/reset_sim || failed="$$failed reset_sim"; \
	$(PYTHON) scripts/reset_sim.py --netlist $(ECO_ODB) --state join_off clk_core u_csr.join_off_n \
	  --out $(ECO_DFT)/reset_sim_netlist || failed="$$failed reset_sim_netlist"; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_ODB) --synth $(BUILD)/results/1_synth.odb || failed="$$failed check_floorplan"; \
	$(MAKE) check-vt CHECK_ODB=$(ECO_ODB) CHECK_DIR=$(ECO_CHECKS) || failed="$$failed vt_share"; \
	$(MAKE) check-hold-cells CHECK_ODB=$(ECO_ODB) CHECK_TREE_ODB=$(BUILD)/results/4_cts.odb \
	  CHECK_DIR=$(ECO_CHECKS) || failed="$$failed hold_cells"; \
	$(MAKE) check-clock-tree CHECK_ODB=$(ECO_ODB) CHECK_SPEF=$(ECO_SPEF) CHECK_DIR=$(ECO_CHECKS) || failed="$$failed clock_tree"; \
	$(PYTHON) scripts/port_timing_check.py --odb $(ECO_ODB) --views $(ECO_VIEWS) --work $(ECO_CHECKS)/port_timing \
	  --out $(ECO_CHECKS)/port_timing_report.txt || failed="$$failed port_timing"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "make eco-signoff-checks: every check passed"

clean:
	rm -rf $(BUILD)
