# ============================================================================
# Makefile
# Implementation flow of the resolver and its partition
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
BUILD       := build
PLATFORM    := $(BUILD)/platform/asap7

export TMPDIR ?= /tmp

.DEFAULT_GOAL := flow

# Flops map to DFFHQx4 unless it is barred, and DFFHQx4 has no scan twin.
# The platform assigns DONT_USE_CELLS with '=', so only the command line wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS for one level: $(call orfs,LEVEL) TARGET
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1) \
         FLOW_VARIANT=base \
         PLATFORM_HOME=$(BUILD)/platform \
         NUM_CORES=$(NUM_CORES) \
         $(if $(HOLD_DEPTH),HOLD_DEPTH=$(HOLD_DEPTH)) \
         DONT_USE_CELLS="$(DONT_USE)"

results = $(BUILD)/$(1)/results/asap7/$(1)/base
logs    = $(BUILD)/$(1)/logs/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base

sdc_of = constraints/$(1).sdc

# Library files read by each stage
FLOORPLAN_TCL := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_replace.tcl
GLOBAL_TCL    := flow/lib/scan.tcl flow/lib/scan_stitch.tcl
PLACE_TCL     := flow/lib/place_repair.tcl flow/lib/place_legal_repair.tcl

# Layout picture of a placed level, drawn headless
picture = QT_QPA_PLATFORM=offscreen LEVEL=$(1) openroad -no_init -exit flow/lib/picture.tcl \
            > $(BUILD)/$(1)/picture.log 2>&1 \
          && convert $(BUILD)/$(1)/place.png -resize 1000x1000 -colors 16 PNG8:$(BUILD)/$(1)/place_small.png

.PHONY: flow partition top setup clean-partition clean-top
.PHONY: partition-synth partition-floorplan partition-place partition-views partition-report
.PHONY: top-synth top-floorplan top-place top-report ci-place

flow: partition top

# ============================================================================
# Run-time platform
# ============================================================================

setup: $(PLATFORM)/.ready

# The 256x64 views are withdrawn, and the kit's SRAM models are stubs or
# OR their writes, so the project's own models take their place.
$(PLATFORM)/.ready: macros/fakeram7_128x64.v macros/fakeram7_256x32.v flow/lib/platform.tcl
	rm -rf $(PLATFORM)
	mkdir -p $(dir $(PLATFORM))
	cp -a $(FLOW_HOME)/platforms/asap7 $(PLATFORM)
	find $(PLATFORM) -name '*fakeram_256x64*' -delete
	rm -f $(PLATFORM)/verilog/fakeram7_128x64.sv $(PLATFORM)/verilog/fakeram7_256x32.sv
	cp macros/fakeram7_128x64.v macros/fakeram7_256x32.v $(PLATFORM)/verilog/
	cat flow/lib/platform.tcl >> $(PLATFORM)/setRC.tcl
	! grep -rl 'fakeram_256x64' $(PLATFORM)
	touch $@

# ============================================================================
# Partition
# ============================================================================

PART      := vrs_partition
PART_RES  := $(call results,$(PART))
PART_SDC  := $(call sdc_of,$(PART))
PART_FLOW := flow/$(PART)/config.mk flow/lib/common.mk

partition: partition-place partition-views partition-report

partition-synth: $(BUILD)/$(PART)/synth.v

$(BUILD)/$(PART)/synth.v: $(PLATFORM)/.ready $(wildcard rtl/*.sv) $(PART_FLOW) flow/lib/synth.tcl $(PART_SDC)
	$(call orfs,$(PART)) clean_synth
	$(call orfs,$(PART)) synth
	cp $(call reports,$(PART))/synth_stat.txt $(BUILD)/$(PART)/synth_stat.txt
	cp $(PART_RES)/1_2_yosys.v $@

partition-floorplan: $(BUILD)/$(PART)/floorplan.odb

$(BUILD)/$(PART)/floorplan.odb: $(BUILD)/$(PART)/synth.v $(PART_SDC) $(FLOORPLAN_TCL) flow/$(PART)/floorplan.tcl flow/$(PART)/pdn.tcl flow/$(PART)/setup.tcl
	cp $(PART_SDC) $(PART_RES)/1_synth.sdc
	$(call orfs,$(PART)) clean_floorplan do-floorplan
	cp $(PART_RES)/2_floorplan.odb $@

$(BUILD)/$(PART)/global_place.odb: $(BUILD)/$(PART)/floorplan.odb $(GLOBAL_TCL)
	$(call orfs,$(PART)) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(PART_RES)/3_3_place_gp.odb $@
	cp $(PART_RES)/scan_chains.txt $(BUILD)/$(PART)/scan_chains.txt

partition-place: $(BUILD)/$(PART)/place.odb

$(BUILD)/$(PART)/place.odb: $(BUILD)/$(PART)/global_place.odb $(PLACE_TCL)
	$(call orfs,$(PART)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(PART_RES)/3_place.odb $@

# Timing views for the top, one corner a session, from constraints without
# set_driving_cell, which write_timing_model would count into every arc.
partition-views: $(BUILD)/$(PART)/views/$(PART).lef

$(BUILD)/$(PART)/views/$(PART).lef: $(BUILD)/$(PART)/place.odb flow/lib/views.tcl
	grep -v 'set_driving_cell' $(PART_SDC) > $(PART_RES)/views.sdc
	$(call orfs,$(PART)) CORNERS=slow run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow
	$(call orfs,$(PART)) CORNERS=fast run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast
	$(call orfs,$(PART)) CORNERS=typical run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typical

partition-report: $(BUILD)/$(PART)/place.odb
	$(call orfs,$(PART)) run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=place_report
	$(call picture,$(PART))

# ============================================================================
# Top
# ============================================================================

TOP      := vrs_resolver
TOP_RES  := $(call results,$(TOP))
TOP_SDC  := $(call sdc_of,$(TOP))
TOP_FLOW := flow/$(TOP)/config.mk flow/lib/common.mk

top: top-place top-report

top-synth: $(BUILD)/$(TOP)/synth.v

# The netlist alone needs no partition view, so CI can synthesize the top
# without placing the partition. The database that links it to the views
# is made at the floorplan.
$(BUILD)/$(TOP)/synth.v: $(PLATFORM)/.ready $(wildcard rtl/*.sv) $(TOP_FLOW) flow/lib/synth.tcl $(TOP_SDC)
	$(call orfs,$(TOP)) clean_synth
	$(call orfs,$(TOP)) $(TOP_RES)/1_2_yosys.v
	cp $(call reports,$(TOP))/synth_stat.txt $(BUILD)/$(TOP)/synth_stat.txt
	cp $(TOP_RES)/1_2_yosys.v $@

top-floorplan: $(BUILD)/$(TOP)/floorplan.odb

# The top is placed on the partition's views, and its length follows the
# partition's width.
$(BUILD)/$(TOP)/floorplan.odb: $(BUILD)/$(TOP)/synth.v $(BUILD)/$(PART)/views/$(PART).lef $(TOP_SDC) $(FLOORPLAN_TCL) flow/$(TOP)/floorplan.tcl flow/$(TOP)/pdn.tcl flow/$(TOP)/setup.tcl
	$(call orfs,$(TOP)) $(TOP_RES)/1_synth.odb
	cp $(TOP_SDC) $(TOP_RES)/1_synth.sdc
	$(call orfs,$(TOP)) clean_floorplan do-floorplan
	cp $(TOP_RES)/2_floorplan.odb $@

$(BUILD)/$(TOP)/global_place.odb: $(BUILD)/$(TOP)/floorplan.odb $(GLOBAL_TCL)
	$(call orfs,$(TOP)) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RES)/3_3_place_gp.odb $@
	cp $(TOP_RES)/scan_chains.txt $(BUILD)/$(TOP)/scan_chains.txt

top-place: $(BUILD)/$(TOP)/place.odb

$(BUILD)/$(TOP)/place.odb: $(BUILD)/$(TOP)/global_place.odb $(PLACE_TCL)
	$(call orfs,$(TOP)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RES)/3_place.odb $@

top-report: $(BUILD)/$(TOP)/place.odb
	$(call orfs,$(TOP)) run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=place_report
	$(call picture,$(TOP))

# ============================================================================
# CI: the partition through global placement
# ============================================================================

# Unmatched names in the constraints are warnings in OpenSTA, and are
# taken as errors here.
ci-place: $(BUILD)/$(PART)/global_place.odb flow/lib/ci_checks.tcl
	$(call orfs,$(PART)) CHECK_STAGE=3_3_place_gp run RUN_SCRIPT=flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	! grep -E '\[WARNING STA-[0-9]+\].*not found' $(call logs,$(PART))/ci_checks.log
	grep -q '^CHECKS PASS' $(call logs,$(PART))/ci_checks.log
	@echo "placed database: $(BUILD)/$(PART)/global_place.odb"

# Clock tree, routing and GDS follow each level's place.odb in the same way:
# one rule a stage, its database copied to build/LEVEL/STAGE.odb.

# ============================================================================
# Cleaning
# ============================================================================

clean-partition:
	rm -rf $(BUILD)/$(PART)/results $(BUILD)/$(PART)/logs $(BUILD)/$(PART)/reports $(BUILD)/$(PART)/objects $(BUILD)/$(PART)/*.odb $(BUILD)/$(PART)/synth.v

clean-top:
	rm -rf $(BUILD)/$(TOP)/results $(BUILD)/$(TOP)/logs $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/objects $(BUILD)/$(TOP)/*.odb $(BUILD)/$(TOP)/synth.v

-include scripts/checks.mk
-include model/model.mk
