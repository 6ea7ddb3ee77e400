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
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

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
# orfs runs targets of OpenROAD-flow-scripts for a level, with its results under build/LEVEL.
define orfs
$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(KIT) NUM_CORES=$(NUM_CORES) PROJECT_DIR=$(PROJECT) \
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
	@$(STAMP) $$@ $$($(1)_COMMON) flow/$(1)/synth.mk $(RTL) -s "$(DONT_USE_CELLS)"

$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_DIR)/yosys.hash
	$$(call orfs,$(1),do-yosys-canonicalize do-yosys)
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
	  $$(wildcard flow/$(1)/*.tcl) flow/scripts/scan_swap.tcl

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/floorplan.hash
	$$(call orfs,$(1),do-floorplan)

$$($(1)_DIR)/place.hash: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$($(1)_COMMON) $$($(1)_DIR)/floorplan.hash flow/$(1)/place.mk \
	  flow/scripts/scan_stitch.tcl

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
	  CHECK_ODB=$(PROJECT)/$$($(1)_RESULTS)/3_place.odb RUN_LOG_NAME_STEM=check_floorplan)
endef

# TILE COLUMN
$(eval $(call level_rules,tile_column,))

# Timing views of the placed partition, written one corner a session.
TC_VIEWS := $(BUILD)/tile_column/abstract

$(BUILD)/tile_column/views.hash: $(tile_column_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/tile_column/place.hash flow/scripts/write_views.tcl constraints/tile_column.sdc

$(TC_VIEWS)/tile_column.lef: $(BUILD)/tile_column/views.hash
	$(call orfs,tile_column,run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_views.tcl CORNERS=slow \
	  VIEW_SOURCE=3_place VIEW_DIR=$(PROJECT)/$(TC_VIEWS) RUN_LOG_NAME_STEM=views_slow)
	$(call orfs,tile_column,run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_views.tcl CORNERS=fast \
	  VIEW_SOURCE=3_place VIEW_DIR=$(PROJECT)/$(TC_VIEWS) RUN_LOG_NAME_STEM=views_fast)
	$(call orfs,tile_column,run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_views.tcl CORNERS=typical \
	  VIEW_SOURCE=3_place VIEW_DIR=$(PROJECT)/$(TC_VIEWS) RUN_LOG_NAME_STEM=views_typical)

$(TC_VIEWS)/tile_column_slow.lib $(TC_VIEWS)/tile_column_fast.lib $(TC_VIEWS)/tile_column_typical.lib: $(TC_VIEWS)/tile_column.lef
	@test -f $@

views-tile_column: $(TC_VIEWS)/tile_column.lef

# TOP
$(eval $(call level_rules,pinnacle_ctx,$(addprefix $(TC_VIEWS)/,tile_column.lef tile_column_slow.lib tile_column_fast.lib)))

# CHECKS
check-macros: $(tile_column_RESULTS)/1_2_yosys.v
	scripts/check_macros.sh $(RTL) $(wildcard $(BUILD)/*/results/1_synth.v)

check-floorplan: check-floorplan-tile_column check-floorplan-pinnacle_ctx

# FUNCTION AND EARLY SIGN-OFF
# The sign-off command judges the bench, mutants and constraints; each run gets its own folder,
# since a run empties it first.
SIGNOFF_JOBS := 4
CI := $(BUILD)/ci

.PHONY: ci bench function-tile_column function-pinnacle_ctx early-tile_column early-pinnacle_ctx xcheck

bench:
	signoff run signoff/pinnacle_ctx.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/bench

function-tile_column function-pinnacle_ctx: function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI)/$*_function

early-tile_column: place-tile_column
	signoff run signoff/tile_column.toml --early $(tile_column_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(CI)/tile_column_early

early-pinnacle_ctx: $(pinnacle_ctx_RESULTS)/1_synth.odb
	signoff run signoff/pinnacle_ctx.toml --early $(pinnacle_ctx_RESULTS)/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(CI)/pinnacle_ctx_early

xcheck:
	bash tb/xcheck.sh

# The test command: function checks of both levels beside the partition's flow through global
# placement, then the early constraint checks and the floorplan check.
ci:
	$(MAKE) --no-print-directory -j 3 function-tile_column function-pinnacle_ctx ci-flow

.PHONY: ci-flow
ci-flow: xcheck
	$(MAKE) --no-print-directory early-tile_column check-floorplan-tile_column
	$(MAKE) --no-print-directory early-pinnacle_ctx check-macros

# LAYOUT PICTURE
# The README's picture of the placed top. The GUI needs a display, which xvfb-run provides.
doc/pinnacle_ctx_placed.png: $(pinnacle_ctx_RESULTS)/3_place.odb scripts/layout_image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(PROJECT)/$@ IMAGE_WIDTH=900 xvfb-run -a openroad -no_init -gui -exit scripts/layout_image.tcl

.PHONY: image
image: doc/pinnacle_ctx_placed.png
