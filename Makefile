# SETTINGS
SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
KIT := $(PROJECT)/$(BUILD)/kit/asap7
NUM_CORES := 4
STAMP := flow/scripts/stamp.sh

# DFFHQx4 has no scan twin. The platform's own list is repeated because it sets the variable itself.
# The platform bans every xp cell for its pin access, and with them the hold buffers HB1xp67 to
# HB4xp67, which have one input each. Those are let back in after synthesis. The partition's input
# ports need 40 to 60 ps of hold delay on every bit, which HB4xp67 gives in one cell (67 ps at SS)
# where three BUFx2 crowded the context port's pins until detailed routing stalled (run 28).
XP_CELLS := A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 AOI321 AOI322 AOI33 \
  AOI331 AOI332 AOI333 HA INV MAJI NAND2 NAND3 NAND4 NAND5 NOR2 NOR3 NOR4 NOR5 O2A1O1I OAI21 OAI211 \
  OAI22 OAI221 OAI222 OAI31 OAI311 OAI32 OAI321 OAI322 OAI33 OAI331 OAI332 OAI333 XNOR2 XOR2
SYNTH_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_CELLS := *x1p*_ASAP7* $(addsuffix xp*_ASAP7*,$(XP_CELLS)) SDF* ICG* DFFHQx4*

RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all kit views-tile_column check-macros check-floorplan FORCE
all: place-tile_column
FORCE:

# KIT
$(BUILD)/kit/kit.hash: FORCE
	@$(STAMP) $@ scripts/setup_kit.sh -s "$(FLOW_HOME)"

$(KIT)/.ready: $(BUILD)/kit/kit.hash
	scripts/setup_kit.sh $(KIT)
	touch $@

kit: $(KIT)/.ready

# FLOW
# orfs runs targets of OpenROAD-flow-scripts for a level, with its results under build/LEVEL, on
# NUM_CORES threads unless a third argument gives another count.
define orfs
$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(KIT) NUM_CORES=$(if $(3),$(3),$(NUM_CORES)) PROJECT_DIR=$(PROJECT) \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(PROJECT)/$(BUILD)/$(1) \
  RESULTS_DIR=$(PROJECT)/$(BUILD)/$(1)/results LOG_DIR=$(PROJECT)/$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(PROJECT)/$(BUILD)/$(1)/reports OBJECTS_DIR=$(PROJECT)/$(BUILD)/$(1)/objects \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' $(2)
endef

# Stages of a level: synthesis, the database with its SDC, floorplan, and placement through global
# and detailed placement with the timing record. Each stage runs again when the content of one of
# its inputs has changed, which a stamp file holding their hash tells make.
# $(1) level, $(2) inputs that every stage of the level reads.
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/results
$(1)_COMMON := flow/$(1)/config.mk $(KIT)/.ready $(2)

$$($(1)_DIR)/yosys.hash: $(KIT)/.ready $(2) FORCE
	@$(STAMP) $$@ $$($(1)_COMMON) flow/$(1)/synth.mk $(RTL) -s "$(SYNTH_DONT_USE_CELLS)"

$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_DIR)/yosys.hash
	$$(call orfs,$(1),do-yosys-canonicalize do-yosys DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)')
	cp $$@ $$($(1)_RESULTS)/1_synth.v
	scripts/check_macros.sh $$($(1)_RESULTS)/1_synth.v

# The SDC is read into the database only, so a change to it does not repeat synthesis.
$$($(1)_DIR)/synth.hash: $$($(1)_RESULTS)/1_2_yosys.v FORCE
	@$(STAMP) $$@ $$($(1)_COMMON) $$($(1)_RESULTS)/1_2_yosys.v constraints/$(1).sdc

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_DIR)/synth.hash
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth)

$$($(1)_DIR)/floorplan.hash: $$($(1)_RESULTS)/1_synth.odb FORCE
	@$(STAMP) $$@ $$($(1)_COMMON) $$($(1)_DIR)/synth.hash flow/$(1)/floorplan.mk \
	  $$(wildcard flow/$(1)/*.tcl) flow/scripts/scan_swap.tcl -s "$(DONT_USE_CELLS)"

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/floorplan.hash
	$$(call orfs,$(1),do-floorplan)

$$($(1)_DIR)/place.hash: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$($(1)_COMMON) $$($(1)_DIR)/floorplan.hash flow/$(1)/place.mk \
	  flow/scripts/scan_stitch.tcl flow/scripts/port_buffers.tcl $$(wildcard flow/$(1)/port_buffers.tcl)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/place.hash
	$$(call orfs,$(1),do-place)

# Timing and area after global and after detailed placement, with a row each in runs.tsv.
$$($(1)_DIR)/report.hash: $$($(1)_RESULTS)/3_place.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/place.hash flow/scripts/place_report.tcl

$$($(1)_DIR)/reports/3_place_summary.txt: $$($(1)_DIR)/report.hash
	$$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT)/flow/scripts/place_report.tcl REPORT_STAGE=3_3_place_gp RUN_LOG_NAME_STEM=report_3_3_place_gp)
	$$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT)/flow/scripts/place_report.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=report_3_place)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-floorplan-$(1)
synth-$(1): $$($(1)_RESULTS)/1_synth.odb
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): $$($(1)_DIR)/reports/3_place_summary.txt

check-floorplan-$(1): $$($(1)_RESULTS)/3_place.odb
	$$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(PROJECT)/$$($(1)_RESULTS)/3_place.odb CHECK_STAGE=place RUN_LOG_NAME_STEM=check_floorplan)
endef

# BACK END
# Stages after placement: the clock tree with its timing repair, global routing with repair and
# antenna repair, detailed routing with fill, a timing ECO on the routed database, and the final
# database with its GDS, extracted parasitics and the timing at each corner. They run on
# BACKEND_CORES threads. A stage's stamp holds the previous stage's stamp and its own settings
# and hooks.
# $(1) level
BACKEND_CORES := 8
# The timing ECO repairs a routed database with at most this many failing endpoints; more than
# this needs a change before routing. On run 30's routed partition (1,108 setup endpoints, -72.9 ps,
# TNS -12.1 ns) sizing and threshold-voltage swaps mended all but 30 in 266 s, and 1,585 nets were
# routed again (runs/partition_route.rst).
ECO_MAX_ENDPOINTS := 2000
# The ECO's global-route estimate of the nets that its repair makes or changes takes the layers'
# capacitance at this multiple of the kit's figures, the median of extracted over estimated signal
# wire capacitance on run 30's partition (runs/partition_route.rst).
ECO_WIRE_CAP_SCALE := 1.15
# The ECO's slew and capacitance repair works to these margins (%) below the limits. Without them,
# run 32's ECO left 19 pins over the 320 ps slew limit at SS (worst 374.5 ps at sign-off), on nets
# that the repair had changed and that its estimate read lighter than the extraction.
ECO_SLEW_MARGIN := 20
ECO_CAP_MARGIN := 10
# The ECO's setup repair works to this margin (ps), and runs when the worst setup slack is below it.
# Sign-off read -2.0 ps on run 36's top where the ECO's extraction read +2.3 ps and left it, and
# -3.1 ps on run 55's partition where the ECO's estimate after its repair read +10.1 ps: the repair
# times the nets that it changes on their global route, and one such path came out 13 ps slower
# routed. The partition's repair works to 25 ps.
ECO_SETUP_MARGIN_tile_column := 25
ECO_SETUP_MARGIN_pinnacle_ctx := 10
# The ECO's hold repair works to this margin (ps). The partition's hold read 5 to 6 ps worse in flat
# timing than alone (run 56: +4.7 ps at FF alone, -0.8 ps flat), and sign-off about 5 ps worse than
# the ECO's estimate (run 55), so the partition keeps 15.
ECO_HOLD_MARGIN_tile_column := 15
ECO_HOLD_MARGIN_pinnacle_ctx := 10
# After its guarded hold repair, the ECO repairs hold without the guard only at endpoints with at
# least this much setup slack (ps).
ECO_HOLD_SETUP_ROOM := 100
# The partition's ECO splits each clock leaf net whose clock pins read over this slew (ps) at SS on
# its extraction (flow/scripts/eco.tcl, CLOCK LEAVES). On run 55's partition the ECO's extraction
# read 76.9 ps at SS where sign-off read 84.4 ps at typical on the same group, so the bound sits
# 10 ps below the 60 ps limit. The top's clock pins meet the limit, and its ECO splits none.
ECO_CLOCK_SLEW_tile_column := 50
ECO_CLOCK_SLEW_pinnacle_ctx :=

define backend_rules
$$($(1)_DIR)/cts.hash: $$($(1)_RESULTS)/3_place.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/place.hash flow/$(1)/cts.mk flow/$(1)/route.mk $$(wildcard flow/$(1)/*.tcl) flow/scripts/cts.tcl flow/scripts/post_cts.tcl \
	  constraints/$(1).sdc

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/cts.hash
	$$(call orfs,$(1),do-cts,$(BACKEND_CORES))

$$($(1)_DIR)/grt.hash: $$($(1)_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/cts.hash flow/$(1)/route.mk flow/scripts/pre_global_route.tcl \
	  flow/scripts/global_route.tcl flow/scripts/clock_wires.tcl flow/scripts/stage_figures.tcl

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_DIR)/grt.hash
	$$(call orfs,$(1),do-5_1_grt,$(BACKEND_CORES))

$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell,$(BACKEND_CORES))

# The timing ECO times the routed database from its extraction and repairs what is left, and its
# result is the routed database that the final stage takes.
$$($(1)_DIR)/eco.hash: $$($(1)_RESULTS)/5_3_fillcell.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/grt.hash flow/scripts/eco.tcl constraints/$(1).sdc -s $(ECO_MAX_ENDPOINTS) -s $(ECO_WIRE_CAP_SCALE) \
	  -s $(ECO_SLEW_MARGIN) -s $(ECO_CAP_MARGIN) -s $(ECO_SETUP_MARGIN_$(1)) -s $(ECO_HOLD_SETUP_ROOM) \
	  -s $(ECO_HOLD_MARGIN_$(1)) -s "$(ECO_CLOCK_SLEW_$(1))"

$$($(1)_RESULTS)/5_route.odb: $$($(1)_DIR)/eco.hash
	$$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl ECO_SOURCE=5_3_fillcell ECO_RESULT=5_route \
	  ECO_MAX_ENDPOINTS=$(ECO_MAX_ENDPOINTS) ECO_WIRE_CAP_SCALE=$(ECO_WIRE_CAP_SCALE) \
	  SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM) \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW_$(1)) \
	  RUN_LOG_NAME_STEM=5_4_eco,$(BACKEND_CORES))

# The finish stage connects the supply pins of do-not-touch cells before its own connection, which
# skips them (flow/scripts/final_connect.tcl).
$$($(1)_DIR)/finish.hash: $$($(1)_RESULTS)/5_route.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/eco.hash flow/scripts/final_connect.tcl

$$($(1)_RESULTS)/6_final.odb: $$($(1)_DIR)/finish.hash
	$$(call orfs,$(1),do-finish PRE_FINAL_REPORT_TCL=$(PROJECT)/flow/scripts/final_connect.tcl,$(BACKEND_CORES))
	$$(call orfs,$(1),do-gds)

$$($(1)_RESULTS)/6_final.gds $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef: $$($(1)_RESULTS)/6_final.odb
	@test -f $$@

# Timing at each corner from the extracted parasitics, area, wire length and the router's counts,
# with a row in route_runs.tsv.
$$($(1)_DIR)/final.hash: $$($(1)_RESULTS)/6_final.odb FORCE
	@$(STAMP) $$@ $$($(1)_DIR)/finish.hash flow/scripts/final_report.tcl flow/scripts/stage_figures.tcl \
	  constraints/$(1).sdc

$$($(1)_DIR)/reports/6_final_summary.txt: $$($(1)_DIR)/final.hash
	$$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT)/flow/scripts/final_report.tcl REPORT_STAGE=6_final \
	  RUN_LOG_NAME_STEM=report_6_final,$(BACKEND_CORES))

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $$($(1)_RESULTS)/4_cts.odb
grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb
route-$(1): $$($(1)_RESULTS)/5_3_fillcell.odb
eco-$(1): $$($(1)_RESULTS)/5_route.odb
final-$(1): $$($(1)_DIR)/reports/6_final_summary.txt
endef

# TILE COLUMN
$(eval $(call level_rules,tile_column,))
$(eval $(call backend_rules,tile_column))

# Timing views of the partition, written one corner a session, from the final database with its
# extracted parasitics. CI's top flow takes them from the placed partition instead
# (PARTITION_VIEW_STAGE=3_place), so that it does not route the partition. The rules of the views
# and of the hand-off are in mk/handoff.mk.
TC_VIEWS := $(BUILD)/tile_column/abstract
PARTITION_VIEW_STAGE := 6_final
export PARTITION_VIEWS := $(PROJECT)/$(TC_VIEWS)

# TOP
$(eval $(call level_rules,pinnacle_ctx,$(addprefix $(TC_VIEWS)/,tile_column.lef tile_column_slow.lib tile_column_typical.lib tile_column_fast.lib)))
$(eval $(call backend_rules,pinnacle_ctx))

# OWN SIGN-OFF CHECKS
# What the sign-off command does not measure, on the final databases and on the netlists and
# parasitics of the sign-off runs. Each check runs on CHECK_CORES threads and fails on a miss.
CHECK_CORES := 2
SIGNOFF_OUT := $(BUILD)/signoff
FINAL_STAGE := 6_final
CLOCK_PARASITICS = $(PROJECT)/$($*_RESULTS)/$(FINAL_STAGE).spef

.PHONY: check-flat-timing check-utilization bump-sources
.PHONY: $(foreach level,tile_column pinnacle_ctx,check-slvt-$(level) clock-report-$(level) check-floorplan-final-$(level) scan-shift-$(level))

check-slvt-tile_column clock-report-tile_column check-floorplan-final-tile_column check-utilization: \
  $(tile_column_RESULTS)/$(FINAL_STAGE).odb
check-slvt-pinnacle_ctx clock-report-pinnacle_ctx check-floorplan-final-pinnacle_ctx bump-sources: \
  $(pinnacle_ctx_RESULTS)/$(FINAL_STAGE).odb

# Flat timing of the top with its four partition copies, one sta session a mode and corner.
check-flat-timing:
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(call orfs,pinnacle_ctx,run OPENROAD_EXE=$$(command -v sta) RUN_SCRIPT=$(PROJECT)/scripts/flat_timing.tcl \
	    FLAT_TOP=$(PROJECT)/$(SIGNOFF_OUT)/pinnacle_ctx FLAT_PARTITION=$(PROJECT)/$(SIGNOFF_OUT)/tile_column \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner RUN_LOG_NAME_STEM=flat_timing_$${mode}_$$corner,$(CHECK_CORES)) || status=1; \
	done; done; \
	exit $$status

check-slvt-tile_column check-slvt-pinnacle_ctx: check-slvt-%:
	$(call orfs,$*,run RUN_SCRIPT=$(PROJECT)/scripts/check_slvt.tcl \
	  SLVT_INPUT=$(PROJECT)/$($*_RESULTS)/$(FINAL_STAGE).odb RUN_LOG_NAME_STEM=check_slvt,$(CHECK_CORES))

check-utilization:
	$(call orfs,tile_column,run RUN_SCRIPT=$(PROJECT)/scripts/check_utilization.tcl \
	  UTILIZATION_ODB=$(PROJECT)/$(tile_column_RESULTS)/$(FINAL_STAGE).odb RUN_LOG_NAME_STEM=check_utilization,$(CHECK_CORES))

# Insertion delay, skew and clock-path slew, one session a mode and corner. The kit has one set of
# extraction rules, so both corners read the flow's one SPEF.
clock-report-tile_column clock-report-pinnacle_ctx: clock-report-%:
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(call orfs,$*,run RUN_SCRIPT=$(PROJECT)/scripts/clock_report.tcl \
	    CLOCK_ODB=$(PROJECT)/$($*_RESULTS)/$(FINAL_STAGE).odb CLOCK_SPEF=$(CLOCK_PARASITICS) \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner RUN_LOG_NAME_STEM=clock_report_$${mode}_$$corner,$(CHECK_CORES)) || status=1; \
	done; done; \
	exit $$status

check-floorplan-final-tile_column check-floorplan-final-pinnacle_ctx: check-floorplan-final-%:
	$(call orfs,$*,run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(PROJECT)/$($*_RESULTS)/$(FINAL_STAGE).odb CHECK_STAGE=final \
	  RUN_LOG_NAME_STEM=check_floorplan_final,$(CHECK_CORES))

# Bump feed points for the top's static drop, from its grid. The committed copy in the top's
# sign-off configuration must equal the generated one.
bump-sources: $(pinnacle_ctx_RESULTS)/2_floorplan.odb
	mkdir -p $(BUILD)/checks
	BUMP_ODB=$< BUMP_TOML=$(BUILD)/checks/pinnacle_ctx_bumps.toml \
	  openroad -exit -no_init -no_splash -threads $(CHECK_CORES) scripts/bump_sources.tcl
	diff -q $(BUILD)/checks/pinnacle_ctx_bumps.toml signoff/pinnacle_ctx_bumps.toml

# SCAN SHIFT
# A pattern through every chain of the final netlist of a level.
scan-shift-tile_column: $(KIT)/.ready $(tile_column_RESULTS)/$(FINAL_STAGE).odb
	scripts/scan_shift.sh tile_column $(FINAL_STAGE)

scan-shift-pinnacle_ctx: $(KIT)/.ready $(tile_column_RESULTS)/$(FINAL_STAGE).odb $(pinnacle_ctx_RESULTS)/$(FINAL_STAGE).odb
	scripts/scan_shift.sh pinnacle_ctx $(FINAL_STAGE)

# CHECKS
# No input that the build makes or reads may name the withdrawn shape: the run-time kit, the RTL,
# the flow settings of both levels as written and as the flow expands them, the netlists, layouts
# and abstracts. CI (PARTITION_VIEW_STAGE=3_place) has built the partition through placement with
# its placed views and the top through its floorplan, and every other run also has the final
# databases and the hand-off.
LEVELS := tile_column pinnacle_ctx
MACRO_CHECK_INPUTS := $(addprefix $(KIT)/,lef lib gds) $(RTL) flow/rtl.mk $(wildcard flow/*/*.mk) \
  $(foreach level,$(LEVELS),$(BUILD)/$(level)/objects/vars.sh $($(level)_RESULTS)/1_synth.v) \
  $(addprefix $(TC_VIEWS)/tile_column,.lef _slow.lib _fast.lib)
ifneq ($(PARTITION_VIEW_STAGE),3_place)
MACRO_CHECK_INPUTS += $(foreach level,$(LEVELS),$(addprefix $($(level)_RESULTS)/6_final.,v def gds) \
  $(addprefix $(BUILD)/$(level)/handoff/$(level),.v _physical.v .lef _slow.lib _typical.lib _fast.lib))
endif

check-macros: $(KIT)/.ready
	$(foreach level,$(LEVELS),$(call orfs,$(level),vars) >/dev/null;)
	scripts/check_macros.sh $(MACRO_CHECK_INPUTS)

check-floorplan: check-floorplan-tile_column check-floorplan-pinnacle_ctx

# FUNCTION AND EARLY SIGN-OFF
# The sign-off command judges the bench, mutants and constraints; each run gets its own folder,
# since a run empties it first.
SIGNOFF_JOBS := 4
CI := $(BUILD)/ci

.PHONY: ci bench function-tile_column function-pinnacle_ctx early-tile_column early-pinnacle_ctx xcheck \
  check-floorplan-early-pinnacle_ctx

bench:
	signoff run signoff/pinnacle_ctx.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/bench

# Coverage joins the function checks from the RTL freeze on. Gate-level simulation needs the final
# netlist as well as the synthesized one, and CI builds no final netlist, so it runs in make signoff.
function-tile_column function-pinnacle_ctx: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/$*_function

early-tile_column: place-tile_column
	signoff run signoff/tile_column.toml --early $(tile_column_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(CI)/tile_column_early

early-pinnacle_ctx: $(pinnacle_ctx_RESULTS)/1_synth.odb
	signoff run signoff/pinnacle_ctx.toml --early $(pinnacle_ctx_RESULTS)/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(CI)/pinnacle_ctx_early

# The top's floorplan (outline, partitions, seam SRAMs, taps and grid) against the keep-out, the
# channels and the macro rules. CI builds it on the placed partition's views, which carry the
# partition's outline and pins.
check-floorplan-early-pinnacle_ctx: $(pinnacle_ctx_RESULTS)/2_floorplan.odb
	$(call orfs,pinnacle_ctx,run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(PROJECT)/$< CHECK_STAGE=floorplan RUN_LOG_NAME_STEM=check_floorplan_early)

xcheck:
	bash tb/xcheck.sh

# The test command: function checks of both levels beside the partition's flow through global
# placement, then the early constraint checks, the partition's floorplan check and the top's
# floorplan check.
ci:
	$(MAKE) --no-print-directory -j 3 function-tile_column function-pinnacle_ctx ci-flow

.PHONY: ci-flow
ci-flow: xcheck
	$(MAKE) --no-print-directory early-tile_column check-floorplan-tile_column
	$(MAKE) --no-print-directory early-pinnacle_ctx check-floorplan-early-pinnacle_ctx PARTITION_VIEW_STAGE=3_place
	$(MAKE) --no-print-directory check-macros PARTITION_VIEW_STAGE=3_place
	$(MAKE) --no-print-directory memory-map-test

# LAYOUT PICTURE
# Pictures of the routed top (README) and partition (doc). The GUI needs a display, which xvfb-run
# provides.
doc/%_routed.png: $(BUILD)/%/results/6_final.odb scripts/layout_image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(PROJECT)/$@ IMAGE_WIDTH=900 xvfb-run -a openroad -no_init -gui -exit scripts/layout_image.tcl

.PHONY: image
image: doc/pinnacle_ctx_routed.png doc/tile_column_routed.png

# FURTHER RULES
include $(sort $(wildcard mk/*.mk))
