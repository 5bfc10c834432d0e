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
	ci unit-tests four-state model signoff-ci early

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

four-state:
	bash tests/four_state/run.sh

# Model checking takes about four minutes, so it stays out of CI.
model:
	$(MAKE) --no-print-directory -C model BUILD=$(BUILD)/model

# SIGN-OFF
signoff-ci:
	signoff run signoff/kudus_ddp.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/ci

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/kudus_ddp.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early

ci: unit-tests four-state signoff-ci ci-flow early

# REPORTS
STAGE ?= 3_place
stage-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reports/stage_report.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
		KUDUS_REPORT_DB=$(RESULTS)/$(STAGE).odb

stage-picture:
	QT_QPA_PLATFORM=offscreen KUDUS_REPORT_DB=$(RESULTS)/$(STAGE).odb KUDUS_REPORT_PNG=$(BUILD)/flow/reports/$(STAGE).png \
		openroad -gui -no_splash -exit flow/reports/picture.tcl

# HAND-OFF VIEWS
# One corner a session, since with both loaded the fast view gets slow clock-to-output times,
# each timed on sign-off's extraction of the final layout (flow/handoff/timing_view.tcl). The
# LEF, the netlist (6_final.v), the SPEF (6_final.spef) and the GDS lie beside the database.
.PHONY: handoff
handoff: $(BUILD)/signoff/$(VARIANT)_parasitics/parasitics/SS.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_view.tcl RUN_LOG_NAME_STEM=handoff_slow \
		CORNERS=slow KUDUS_HANDOFF_SPEF=$(BUILD)/signoff/$(VARIANT)_parasitics/parasitics/SS.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_view.tcl RUN_LOG_NAME_STEM=handoff_fast \
		CORNERS=fast KUDUS_HANDOFF_SPEF=$(BUILD)/signoff/$(VARIANT)_parasitics/parasitics/FF.spef

# OWN SIGN-OFF CHECKS
# They judge the final database unless SIGNOFF_DB names another, for example
# 'make check-scan SIGNOFF_DB=$(RESULTS)/3_3_place_gp.odb' or, before routing,
# 'make check-manufacturability SIGNOFF_DB=$(RESULTS)/3_place.odb KUDUS_PLACED_ONLY=1'.
SIGNOFF_DB ?= $(RESULTS)/6_final.odb

.PHONY: check-scan check-manufacturability check-clock-tree check-cell-mix check-own

check-scan:
	bash tests/signoff/scan_shift.sh $(SIGNOFF_DB)

check-manufacturability:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/manufacturability.tcl RUN_LOG_NAME_STEM=check_manufacturability \
		KUDUS_CHECK_DB=$(SIGNOFF_DB)

# One corner a session, so that a generated clock's latency does not mix them
check-clock-tree:
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_slow \
		KUDUS_CHECK_DB=$(SIGNOFF_DB) KUDUS_CORNER=slow || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_fast \
		KUDUS_CHECK_DB=$(SIGNOFF_DB) KUDUS_CORNER=fast || status=1; \
	exit $$status

check-cell-mix:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/signoff/cell_mix.tcl RUN_LOG_NAME_STEM=check_cell_mix \
		KUDUS_CHECK_DB=$(SIGNOFF_DB)

check-own: check-scan check-manufacturability check-clock-tree check-cell-mix

# ECO AFTER ROUTING
# The flow times both corners in one session and misses a few hold checks that sign-off, one
# corner a session, finds after routing. The routed database of VARIANT is timed on sign-off's
# extraction of its final layout, mended in a variant of its own (flow/eco/routed_eco.tcl) and
# finished there.
ECO_VARIANT    ?= $(VARIANT)_eco
ECO_RESULTS    := $(FLOW_WORK)/results/asap7/kudus_ddp/$(ECO_VARIANT)
ECO_PARASITICS := $(BUILD)/signoff/$(VARIANT)_parasitics
ECO_HOLD_MARGIN ?= 5

$(ECO_PARASITICS)/parasitics/SS.spef: $(RESULTS)/6_final.odb
	signoff run signoff/kudus_ddp.toml -D variant=$(VARIANT) --only parasitics -j $(NUM_CORES) \
		--out $(ECO_PARASITICS)

.PHONY: eco
eco: $(ECO_PARASITICS)/parasitics/SS.spef
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_1_grt.* \
		$(RESULTS)/5_2_route.odb $(ECO_RESULTS)/
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) orfs-run RUN_SCRIPT=$(CURDIR)/flow/eco/routed_eco.tcl \
		RUN_LOG_NAME_STEM=5_2_eco KUDUS_ECO_SPEF=$(ECO_PARASITICS)/parasitics/SS.spef \
		KUDUS_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) orfs-do-5_3_fillcell orfs-do-5_route \
		orfs-do-5_route.sdc orfs-do-finish orfs-do-gds

# WHOLE SIGN-OFF
# Rebuilds everything to GDS, mends hold by the ECO and runs the sign-off command and the own
# checks on the result. It takes hours and stays out of CI; every failure it reports is listed in
# signoff/pending until fixed.
.PHONY: signoff
signoff: eco
	status=0; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory check-own SIGNOFF_DB=$(ECO_RESULTS)/6_final.odb || status=1; \
	signoff run signoff/kudus_ddp.toml -D variant=$(ECO_VARIANT) -j $(NUM_CORES) || status=1; \
	exit $$status
