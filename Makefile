FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(CURDIR)/build
FLOW_WORK := $(BUILD)/flow
VARIANT   ?= base
NUM_CORES ?= 8
RESULTS   := $(FLOW_WORK)/results/asap7/kudus_ddp/$(VARIANT)

# The platform's config.mk assigns DONT_USE_CELLS outright, so only the command line reaches it.
# DFFHQx4 is barred because it has no scan twin, and RVT serves only as the SDC's port driver.
# SDF* stays usable, so that repair can size the scan flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: platform synth floorplan place ci-flow check-placed check-floorplan clean-flow \
	ci unit-tests four-state stage-inputs latency-bench model signoff-ci early

# PLATFORM
platform:
	python3 flow/rules/apply_rules.py

# FLOW STAGES
synth: platform
	$(ORFS) synth

floorplan: platform
	$(ORFS) floorplan

place: platform
	$(ORFS) place

$(RESULTS)/%.odb: platform
	$(ORFS) $@

# Any other flow target, for example orfs-clean_place or orfs-do-2_1_floorplan
orfs-%:
	$(ORFS) $*

# CHECKS
check-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		KUDUS_CHECK_DB=$(RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		KUDUS_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb KUDUS_CHECK_DB=$(RESULTS)/3_3_place_gp.odb

ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-placed check-floorplan

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/kudus_ddp/$(VARIANT) $(FLOW_WORK)/logs/asap7/kudus_ddp/$(VARIANT) \
		$(FLOW_WORK)/reports/asap7/kudus_ddp/$(VARIANT) $(FLOW_WORK)/objects/asap7/kudus_ddp/$(VARIANT)

# TESTS
unit-tests:
	bash tests/units/run.sh
	bash tests/units/run_place.sh
	bash tests/units/run_task.sh
	bash tests/units/run_burst.sh

four-state:
	bash tests/four_state/run.sh

# Hit latency of every byte on the whole block. Its build takes about ten minutes, so it stays out
# of CI.
latency-bench:
	bash tests/units/run_latency.sh

# A constraint change must rerun the stages that read it
stage-inputs:
	python3 tests/flow/stage_inputs.py

# Model checking takes about four minutes, so it stays out of CI.
model:
	$(MAKE) --no-print-directory -C model BUILD=$(BUILD)/model

# SIGN-OFF
signoff-ci:
	signoff run signoff/kudus_ddp.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/ci

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/kudus_ddp.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early

ci: unit-tests four-state stage-inputs signoff-ci ci-flow early

# REPORTS
STAGE ?= 3_place
stage-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reports/stage_report.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
		KUDUS_REPORT_DB=$(RESULTS)/$(STAGE).odb

stage-picture:
	QT_QPA_PLATFORM=offscreen KUDUS_REPORT_DB=$(RESULTS)/$(STAGE).odb KUDUS_REPORT_PNG=$(BUILD)/flow/reports/$(STAGE).png \
		openroad -gui -no_splash -exit flow/reports/picture.tcl

# HAND-OFF VIEWS
# Everything lies in HANDOFF_DIR beside the final database of VARIANT: the GDS, the netlist, the
# abstract LEF, the pin order, the SDC and the Liberty view by mode and corner, sign-off's SPEF per
# corner, and the rules script. Timing views and constraints are written one corner a session,
# since with both loaded the fast view gets slow clock-to-output times.
HANDOFF_DIR        ?= $(RESULTS)/handoff
HANDOFF_PARASITICS ?= $(BUILD)/signoff/$(VARIANT)_extraction/parasitics
HANDOFF_RUN         = $(ORFS) run KUDUS_HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

$(BUILD)/signoff/$(VARIANT)_extraction/parasitics/SS.spef: $(RESULTS)/6_final.odb
	signoff run signoff/kudus_ddp.toml -D variant=$(VARIANT) --only parasitics -j $(NUM_CORES) \
		--out $(BUILD)/signoff/$(VARIANT)_extraction

.PHONY: handoff handoff-compare
handoff: platform $(HANDOFF_PARASITICS)/SS.spef
	mkdir -p $(HANDOFF_DIR)
	for mode in func shift; do \
		$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_view.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_view_slow \
			CORNERS=slow KUDUS_HANDOFF_MODE=$$mode KUDUS_HANDOFF_SPEF=$(HANDOFF_PARASITICS)/SS.spef || exit 1; \
		$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_view.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_view_fast \
			CORNERS=fast KUDUS_HANDOFF_MODE=$$mode KUDUS_HANDOFF_SPEF=$(HANDOFF_PARASITICS)/FF.spef || exit 1; \
		$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_slow \
			CORNERS=slow KUDUS_HANDOFF_MODE=$$mode KUDUS_HANDOFF_SPEF=$(HANDOFF_PARASITICS)/SS.spef || exit 1; \
		$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_fast \
			CORNERS=fast KUDUS_HANDOFF_MODE=$$mode KUDUS_HANDOFF_SPEF=$(HANDOFF_PARASITICS)/FF.spef || exit 1; \
	done
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/pin_order.tcl RUN_LOG_NAME_STEM=handoff_pin_order
	cp $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_DIR)/kudus_ddp_slow.spef
	cp $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF_DIR)/kudus_ddp_fast.spef
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/kudus_ddp.v
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/kudus_ddp.gds
	cp flow/rules/apply_rules.py $(HANDOFF_DIR)/apply_rules.py
	rm -f $(HANDOFF_DIR)/handoff_func.sdc $(HANDOFF_DIR)/handoff_shift.sdc
	python3 tests/signoff/abstract_tracks.py $(HANDOFF_DIR)/kudus_ddp.lef --rules $(BUILD)/platform/reserved_tracks.json

# The Liberty views against the block's own STA on the same SPEF, one mode and corner a session.
# Every comparison runs, so that one failure does not hide the others.
handoff-compare:
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff/compare_liberty.tcl \
				RUN_LOG_NAME_STEM=handoff_compare_$${mode}_$$corner CORNERS=$$corner KUDUS_HANDOFF_MODE=$$mode \
				KUDUS_HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/kudus_ddp_$$corner.spef \
				KUDUS_COMPARE_SDC=$(abspath $(HANDOFF_DIR))/kudus_ddp_$${mode}_$$corner.sdc || status=1; \
		done; \
	done; \
	exit $$status

# OWN SIGN-OFF CHECKS
# They judge the final database unless SIGNOFF_DB names another, for example
# 'make check-scan SIGNOFF_DB=$(RESULTS)/3_3_place_gp.odb' or, before routing,
# 'make check-manufacturability SIGNOFF_DB=$(RESULTS)/3_place.odb KUDUS_PLACED_ONLY=1'.
SIGNOFF_DB ?= $(RESULTS)/6_final.odb

.PHONY: check-scan check-manufacturability trunk-census trunk-scratch check-clock-tree check-tree-targets check-cell-mix check-own

check-scan:
	bash tests/signoff/scan_shift.sh $(SIGNOFF_DB)

check-manufacturability:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/manufacturability.tcl RUN_LOG_NAME_STEM=check_manufacturability \
		KUDUS_CHECK_DB=$(SIGNOFF_DB)

# Sorts the clock trunk of any database from the tree on (a report, not a check)
trunk-census:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reports/trunk_census.tcl RUN_LOG_NAME_STEM=trunk_census \
		KUDUS_CHECK_DB=$(SIGNOFF_DB)

# One corner a session, so that a generated clock's latency does not mix them
check-clock-tree:
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_slow \
		KUDUS_CHECK_DB=$(SIGNOFF_DB) KUDUS_CORNER=slow || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_fast \
		KUDUS_CHECK_DB=$(SIGNOFF_DB) KUDUS_CORNER=fast || status=1; \
	exit $$status

# TRUNK STAGE
# The clock trunk routed alone on a scratch copy of the global-routed database, with M2 to M4 blocked
# outside the trunk pins' windows (flow/trunk). The route stage copies its wires in as FIXED.
TRUNK_WORK = $(RESULTS)/trunk
TRUNK_ITERATIONS ?= 4
trunk-scratch:
	mkdir -p $(TRUNK_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk/scratch.tcl RUN_LOG_NAME_STEM=5_1_trunk_scratch \
		KUDUS_SCRATCH_IN=$(RESULTS)/5_1_grt.odb KUDUS_SCRATCH_OUT=$(TRUNK_WORK)/scratch.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trunk/route_scratch.tcl RUN_LOG_NAME_STEM=5_1_trunk_route \
		KUDUS_SCRATCH_OUT=$(TRUNK_WORK)/scratch.odb KUDUS_SCRATCH_WORK=$(TRUNK_WORK) \
		KUDUS_SCRATCH_ITER=$(TRUNK_ITERATIONS) KUDUS_SCRATCH_EXCLUSIVE=1 KUDUS_SCRATCH_TIGHT=1

# The tree stage's gate: the same check on the tree stage's database against the working targets
# (specification, Clock tree for release 1.1). The flow stops here when it fails, so that a tree
# that misses them is not routed.
TREE_DB ?= $(RESULTS)/4_cts.odb
check-tree-targets:
	status=0; \
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/clock_tree.tcl RUN_LOG_NAME_STEM=check_tree_targets_$$corner \
			KUDUS_CHECK_DB=$(TREE_DB) KUDUS_CORNER=$$corner KUDUS_TREE_TARGETS=1 || status=1; \
	done; \
	exit $$status

check-cell-mix:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/cell_mix.tcl RUN_LOG_NAME_STEM=check_cell_mix \
		KUDUS_CHECK_DB=$(SIGNOFF_DB)

# Every check runs, so that one failure does not hide the others
check-own:
	status=0; \
	for check in check-scan check-manufacturability check-clock-tree check-cell-mix; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# WHOLE FLOW
# Stage by stage to GDS (flow/stages.py). A stage whose inputs' content has not changed since
# its last run is reused, so a stopped run goes on from the stage that it was in.
# ECO round k > 1 mends round k-1's result in ECO_VARIANT + k; FINAL_VARIANT is the last round's.
ECO_VARIANT     ?= $(VARIANT)_eco
ECO_ROUNDS      ?= 2
FINAL_VARIANT   := $(ECO_VARIANT)$(if $(filter 1,$(ECO_ROUNDS)),,$(ECO_ROUNDS))
FINAL_RESULTS   := $(FLOW_WORK)/results/asap7/kudus_ddp/$(FINAL_VARIANT)
ECO_HOLD_MARGIN ?= 5
STAGES = python3 flow/stages.py --variant $(VARIANT) --eco-variant $(ECO_VARIANT) --threads $(NUM_CORES) \
	--eco-margin $(ECO_HOLD_MARGIN) --eco-rounds $(ECO_ROUNDS)

.PHONY: flow eco signoff
flow: platform
	$(STAGES) --through finish

# ECO AFTER ROUTING
# The flow times both corners in one session and reads global-route parasitics, so sign-off,
# one corner a session on the extracted layout, can still find a few misses. The routed database
# of VARIANT is timed on sign-off's extraction, mended in ECO_VARIANT (flow/eco/routed_eco.tcl),
# routed where it changed (flow/eco/eco_route.tcl) and finished there. A second round does the
# same on the first round's result, and takes its final files when it changes nothing.
eco: platform
	$(STAGES) --through eco --eco-only

bump-sources:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
		KUDUS_CHECK_DB=$(RESULTS)/2_floorplan.odb

# WHOLE SIGN-OFF
# Rebuilds everything to GDS, runs the ECO, and then the sign-off command and the own checks on
# its result. It takes hours and stays out of CI; every failure it reports is listed in
# signoff/pending until fixed.
signoff: platform
	$(STAGES) --through eco
	status=0; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory check-own SIGNOFF_DB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	signoff run signoff/kudus_ddp.toml -D variant=$(FINAL_VARIANT) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory handoff VARIANT=$(FINAL_VARIANT) \
		HANDOFF_PARASITICS=$(BUILD)/signoff/kudus_ddp/parasitics || status=1; \
	exit $$status
