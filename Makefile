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

# From the clock tree on, the kit's HB delay cells are free for hold repair,
# which the platform's *xp* pattern would bar with the small logic cells.
XP_CELLS      := A2O1A1 AOI FILLER HA INV MAJI NAND NOR O2A1O1I OAI XNOR2 XOR2
DONT_USE_LATE := *x1p*_ASAP7* $(foreach cell,$(XP_CELLS),$(cell)*xp*_ASAP7*) SDF* ICG* DFFHQx4*

# ORFS for one level: $(call orfs,LEVEL) TARGET, or $(call orfs_late,LEVEL)
# from the clock tree on
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1) \
         FLOW_VARIANT=base \
         PLATFORM_HOME=$(BUILD)/platform \
         NUM_CORES=$(NUM_CORES) \
         $(if $(HOLD_DEPTH),HOLD_DEPTH=$(HOLD_DEPTH)) \
         DONT_USE_CELLS="$(or $(2),$(DONT_USE))"
orfs_late = $(call orfs,$(1),$(DONT_USE_LATE))

results = $(BUILD)/$(1)/results/asap7/$(1)/base
logs    = $(BUILD)/$(1)/logs/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base

sdc_of = constraints/$(1).sdc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# The checkout is laid anew while build/ can survive, so a stage follows the
# content of its inputs, not their dates: build/stamps/NAME is rewritten only
# when the digest of its files changes. $(call stamp,NAME,FILES)
define stamp
$(BUILD)/stamps/$(1): FORCE
	@mkdir -p $$(@D)
	@md5sum $$(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef
stamp_of = $(BUILD)/stamps/$(1)

.PHONY: FORCE
FORCE:

# Library files read by each stage
FLOORPLAN_TCL := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_replace.tcl
GLOBAL_TCL    := flow/lib/scan.tcl flow/lib/scan_stitch.tcl
PLACE_TCL     := flow/lib/place_repair.tcl flow/lib/place_legal_repair.tcl
ROUTE_TCL     := flow/lib/route_constraints.tcl
LEGAL_TCL     := flow/lib/legalize_reach.tcl flow/lib/region_members.tcl

# Layout picture of a level at a stage, drawn headless
picture = QT_QPA_PLATFORM=offscreen LEVEL=$(1) STAGE=$(2) openroad -no_init -exit flow/lib/picture.tcl \
            > $(BUILD)/$(1)/picture_$(2).log 2>&1 \
          && convert $(BUILD)/$(1)/$(2).png -resize 1000x1000 -colors 16 PNG8:$(BUILD)/$(1)/$(2)_small.png

.PHONY: flow partition top setup clean-partition clean-top
.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-final
.PHONY: partition-views partition-ports partition-report
.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-report ci-place

flow: partition top

# ============================================================================
# Run-time platform
# ============================================================================

setup: $(PLATFORM)/.ready

$(eval $(call stamp,platform,macros/fakeram7_128x64.v macros/fakeram7_256x32.v flow/lib/platform.tcl))

# The 256x64 views are withdrawn, and the kit's SRAM models are stubs or
# OR their writes, so the project's own models take their place.
$(PLATFORM)/.ready: $(call stamp_of,platform)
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
PART_DIR  := $(BUILD)/$(PART)
PART_RES  := $(call results,$(PART))
PART_SDC  := $(call sdc_of,$(PART))
PART_FLOW := flow/$(PART)/config.mk flow/$(PART)/rtl.mk flow/lib/common.mk

include flow/$(PART)/rtl.mk

partition: partition-final partition-views partition-ports partition-report

# ----------------------------------------------------------------------------
# Synthesis to placement
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(PART)_synth,$(PARTITION_RTL) $(PART_FLOW) flow/lib/synth.tcl $(PART_SDC)))
$(eval $(call stamp,$(PART)_floorplan,$(PART_SDC) $(FLOORPLAN_TCL) $(addprefix flow/$(PART)/,floorplan.tcl pdn.tcl setup.tcl)))
$(eval $(call stamp,$(PART)_global_place,$(GLOBAL_TCL)))
$(eval $(call stamp,$(PART)_place,$(PLACE_TCL)))

partition-synth: $(PART_DIR)/synth.v

$(PART_DIR)/synth.v: $(PLATFORM)/.ready $(call stamp_of,$(PART)_synth)
	$(call orfs,$(PART)) clean_synth
	$(call orfs,$(PART)) synth
	cp $(call reports,$(PART))/synth_stat.txt $(PART_DIR)/synth_stat.txt
	cp $(PART_RES)/1_2_yosys.v $@

partition-floorplan: $(PART_DIR)/floorplan.odb

$(PART_DIR)/floorplan.odb: $(PART_DIR)/synth.v $(call stamp_of,$(PART)_floorplan)
	cp $(PART_SDC) $(PART_RES)/1_synth.sdc
	$(call orfs,$(PART)) clean_floorplan do-floorplan
	cp $(PART_RES)/2_floorplan.odb $@

$(PART_DIR)/global_place.odb: $(PART_DIR)/floorplan.odb $(call stamp_of,$(PART)_global_place)
	$(call orfs,$(PART)) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(PART_RES)/3_3_place_gp.odb $@
	cp $(PART_RES)/scan_chains.txt $(PART_DIR)/scan_chains.txt

partition-place: $(PART_DIR)/place.odb

$(PART_DIR)/place.odb: $(PART_DIR)/global_place.odb $(call stamp_of,$(PART)_place)
	$(call orfs,$(PART)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(PART_RES)/3_place.odb $@

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(PART)_cts,flow/$(PART)/clock.tcl flow/lib/clock_gates.tcl $(PART_SDC)))
$(eval $(call stamp,$(PART)_route,$(ROUTE_TCL)))

partition-cts: $(PART_DIR)/cts.odb

$(PART_DIR)/cts.odb: $(PART_DIR)/place.odb $(call stamp_of,$(PART)_cts)
	$(call orfs_late,$(PART)) clean_cts do-4_1_cts do-4_cts
	cp $(PART_RES)/4_cts.odb $@

$(PART_DIR)/grt.odb: $(PART_DIR)/cts.odb $(call stamp_of,$(PART)_route)
	$(call orfs_late,$(PART)) clean_route do-5_1_grt
	cp $(PART_RES)/5_1_grt.odb $@

partition-route: $(PART_DIR)/route.odb

$(PART_DIR)/route.odb: $(PART_DIR)/grt.odb
	$(call orfs_late,$(PART)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PART_RES)/5_route.odb $@

partition-final: $(PART_DIR)/final.odb

$(PART_DIR)/final.odb: $(PART_DIR)/route.odb
	$(call orfs_late,$(PART)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(PART_RES)/6_final.odb $@

# ----------------------------------------------------------------------------
# Views and reports
# ----------------------------------------------------------------------------

# Timing views for the top, one corner a session, from constraints without
# set_driving_cell, which write_timing_model would count into every arc. The
# abstract's supply straps are written in pieces between the top's M8
# straps (flow/lib/split_supply_pins.py).
$(eval $(call stamp,$(PART)_views,flow/lib/views.tcl flow/lib/split_supply_pins.py $(PART_SDC)))

# Each session also writes its corner's clock arrivals from the clk pin
# (vrs_partition_CORNER.clock), the target of the top's branch balance.
PART_CLOCK_FILES := $(PART_DIR)/views/$(PART)_slow.clock $(PART_DIR)/views/$(PART)_fast.clock

partition-views: $(PART_DIR)/views/$(PART).lef

$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/final.odb $(call stamp_of,$(PART)_views)
	grep -v 'set_driving_cell' $(PART_SDC) > $(PART_RES)/views.sdc
	$(call orfs_late,$(PART)) CORNERS=slow run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow
	python3 flow/lib/split_supply_pins.py $(PART_DIR)/views/$(PART).lef
	$(call orfs_late,$(PART)) CORNERS=fast run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast
	$(call orfs_late,$(PART)) CORNERS=typical run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typical

# Clock arrivals of each signal port's registers, a session a corner, for
# the top's branch balance
PART_PORT_FILES := $(PART_DIR)/views/$(PART)_slow.ports $(PART_DIR)/views/$(PART)_fast.ports

$(eval $(call stamp,$(PART)_ports,flow/lib/port_arrivals.tcl))

partition-ports: $(PART_DIR)/views/$(PART)_slow.ports

$(PART_DIR)/views/$(PART)_slow.ports: $(PART_DIR)/views/$(PART).lef $(call stamp_of,$(PART)_ports)
	$(call orfs_late,$(PART)) CORNERS=fast run RUN_SCRIPT=flow/lib/port_arrivals.tcl RUN_LOG_NAME_STEM=ports_fast
	$(call orfs_late,$(PART)) CORNERS=slow run RUN_SCRIPT=flow/lib/port_arrivals.tcl RUN_LOG_NAME_STEM=ports_slow

# STAGE is place or final
STAGE ?= final
partition-report: $(PART_DIR)/$(STAGE).odb
	$(call orfs_late,$(PART)) STAGE=$(STAGE) run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=$(STAGE)_report
	$(call picture,$(PART),$(STAGE))

# ============================================================================
# Top
# ============================================================================

TOP      := vrs_resolver
TOP_DIR  := $(BUILD)/$(TOP)
TOP_RES  := $(call results,$(TOP))
TOP_SDC  := $(call sdc_of,$(TOP))
TOP_FLOW := flow/$(TOP)/config.mk flow/lib/common.mk

top: top-final top-report

# ----------------------------------------------------------------------------
# Synthesis to placement
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(TOP)_synth,$(wildcard rtl/*.sv) $(TOP_FLOW) flow/lib/synth.tcl $(TOP_SDC)))
$(eval $(call stamp,$(TOP)_floorplan,$(TOP_SDC) $(FLOORPLAN_TCL) $(addprefix flow/$(TOP)/,floorplan.tcl pdn.tcl setup.tcl tapcell.tcl)))
$(eval $(call stamp,$(TOP)_global_place,$(GLOBAL_TCL)))
$(eval $(call stamp,$(TOP)_place,$(PLACE_TCL) flow/$(TOP)/pre_place.tcl flow/lib/region_members.tcl))

top-synth: $(TOP_DIR)/synth.v

# The netlist alone needs no partition view, so CI can synthesize the top
# without placing the partition. The database that links it to the views
# is made at the floorplan.
$(TOP_DIR)/synth.v: $(PLATFORM)/.ready $(call stamp_of,$(TOP)_synth)
	$(call orfs,$(TOP)) clean_synth
	$(call orfs,$(TOP)) $(TOP_RES)/1_2_yosys.v
	cp $(call reports,$(TOP))/synth_stat.txt $(TOP_DIR)/synth_stat.txt
	cp $(TOP_RES)/1_2_yosys.v $@

top-floorplan: $(TOP_DIR)/floorplan.odb

# The top is placed on the partition's views, and its length follows the
# partition's width.
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(PART_DIR)/views/$(PART).lef $(call stamp_of,$(TOP)_floorplan)
	$(call orfs,$(TOP)) $(TOP_RES)/1_synth.odb
	cp $(TOP_SDC) $(TOP_RES)/1_synth.sdc
	$(call orfs,$(TOP)) clean_floorplan do-floorplan
	cp $(TOP_RES)/2_floorplan.odb $@

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/floorplan.odb $(call stamp_of,$(TOP)_global_place)
	$(call orfs,$(TOP)) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_RES)/3_3_place_gp.odb $@
	cp $(TOP_RES)/scan_chains.txt $(TOP_DIR)/scan_chains.txt

top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/place.odb: $(TOP_DIR)/global_place.odb $(call stamp_of,$(TOP)_place)
	$(call orfs,$(TOP)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RES)/3_place.odb $@

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(TOP)_cts,flow/$(TOP)/clock.tcl flow/$(TOP)/clock_balance.tcl flow/$(TOP)/route_layers.tcl flow/lib/scan_reorder.tcl flow/lib/region_members.tcl flow/$(TOP)/pre_clock.tcl flow/$(TOP)/clock_gate_split.tcl flow/$(TOP)/region_clock.tcl flow/$(TOP)/clock_leaves.tcl flow/$(TOP)/clock_delays.tcl flow/lib/clock_gates.tcl flow/lib/legalize_reach.tcl $(TOP_SDC) $(PART_CLOCK_FILES) $(PART_PORT_FILES)))
$(eval $(call stamp,$(TOP)_route,$(ROUTE_TCL) flow/$(TOP)/pre_route.tcl flow/$(TOP)/global_route.tcl flow/$(TOP)/route_layers.tcl flow/$(TOP)/clock_balance.tcl flow/$(TOP)/clock_register_delays.tcl $(PART_PORT_FILES) flow/$(TOP)/scan_enable_split.tcl flow/lib/legalize_reach.tcl flow/lib/region_members.tcl))

top-cts: $(TOP_DIR)/cts.odb

# The tree stage routes globally once to measure the clock wires
# (flow/vrs_resolver/clock_balance.tcl), so it keeps the routing layer
# settings that the flow erases outside the routing stages.
$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(PART_DIR)/views/$(PART)_slow.ports $(call stamp_of,$(TOP)_cts)
	$(call orfs_late,$(TOP)) KEEP_VARS=1 clean_cts do-4_1_cts do-4_cts
	cp $(TOP_RES)/4_cts.odb $@

# The top's own global route stage (flow/vrs_resolver/global_route.tcl)
# stops on any overflow and makes no repair.
$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb $(call stamp_of,$(TOP)_route)
	$(call orfs_late,$(TOP)) clean_route
	$(call orfs_late,$(TOP)) run RUN_SCRIPT=flow/$(TOP)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	cp $(TOP_RES)/5_1_grt.odb $@

top-route: $(TOP_DIR)/route.odb

$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb
	$(call orfs_late,$(TOP)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RES)/5_route.odb $@

# ECO of the routed top: its own extraction and report (eco.tcl, a session
# that writes no database), then threshold-voltage swaps on that SPEF
# (swap.tcl), which change no wire. The final stage reads 5_route.odb, so
# the swapped database takes its place there, while $(TOP_DIR)/route.odb
# keeps the routed one.
$(eval $(call stamp,$(TOP)_swap,flow/$(TOP)/eco.tcl flow/$(TOP)/swap.tcl flow/$(TOP)/apply_swaps.tcl))

top-eco: $(TOP_DIR)/eco.odb

$(TOP_DIR)/swap.odb: $(TOP_DIR)/route.odb $(call stamp_of,$(TOP)_swap)
	cp $(TOP_DIR)/route.odb $(TOP_RES)/5_route.odb
	$(call orfs_late,$(TOP)) run RUN_SCRIPT=flow/$(TOP)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs_late,$(TOP)) CORNERS='slow fast typical' run RUN_SCRIPT=flow/$(TOP)/swap.tcl RUN_LOG_NAME_STEM=5_5_swap
	$(call orfs_late,$(TOP)) run RUN_SCRIPT=flow/$(TOP)/apply_swaps.tcl RUN_LOG_NAME_STEM=5_5_apply_swaps
	cp $(TOP_RES)/5_5_swap.odb $@

# Then the slews and hold misses that the swaps leave: SLVT drivers, the
# resizer's repairs on the same extraction, legalization of the changed
# cells alone and routing of the changed nets alone (eco_route.tcl). A
# result worse than the swapped database is marked rejected, and the
# swapped database goes on to the final stage, as it does where the swaps
# left nothing to repair.
$(eval $(call stamp,$(TOP)_eco_route,flow/$(TOP)/eco_route.tcl $(LEGAL_TCL)))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/swap.odb $(call stamp_of,$(TOP)_eco_route)
	cp $(TOP_DIR)/swap.odb $(TOP_RES)/5_5_swap.odb
	rm -f $(TOP_RES)/5_6_eco_route.rejected $(TOP_RES)/5_6_eco_route.unchanged $(TOP_RES)/5_6_eco_route.access
	# The detailed router can stop on a pin without an access point on a net
	# that the repairs did not touch (DRT-1231). The stage then runs again
	# with those pins' nets routed again too, at most three times in all.
	for attempt in 1 2 3; do \
	  code=0; $(call orfs_late,$(TOP)) CORNERS='slow fast typical' run RUN_SCRIPT=flow/$(TOP)/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route || code=$$?; \
	  [ $$code = 0 ] && break; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(call logs,$(TOP))/5_6_eco_route.log); \
	  if [ -z "$$pins" ] || [ $$attempt = 3 ]; then exit $$code; fi; \
	  echo "route ECO attempt $$attempt: pins without an access point: $$pins"; \
	  printf '%s\n' $$pins >> $(TOP_RES)/5_6_eco_route.access; \
	done
	if [ -e $(TOP_RES)/5_6_eco_route.unchanged ]; then \
	  echo "route ECO: $$(cat $(TOP_RES)/5_6_eco_route.unchanged)"; cp $(TOP_DIR)/swap.odb $@; \
	elif [ -e $(TOP_RES)/5_6_eco_route.rejected ]; then \
	  echo "route ECO rejected: $$(cat $(TOP_RES)/5_6_eco_route.rejected)"; cp $(TOP_DIR)/swap.odb $@; \
	else cp $(TOP_RES)/5_6_eco_route.odb $@; fi

top-final: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb $(PART_DIR)/final.odb
	cp $(TOP_DIR)/eco.odb $(TOP_RES)/5_route.odb
	$(call orfs_late,$(TOP)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(TOP_RES)/6_final.odb $@

top-report: $(TOP_DIR)/$(STAGE).odb
	$(call orfs_late,$(TOP)) STAGE=$(STAGE) run RUN_SCRIPT=flow/lib/report.tcl RUN_LOG_NAME_STEM=$(STAGE)_report
	$(call picture,$(TOP),$(STAGE))

# ============================================================================
# CI: the partition through global placement
# ============================================================================

# Unmatched names in the constraints are warnings in OpenSTA, and are
# taken as errors here.
ci-place: $(PART_DIR)/global_place.odb flow/lib/ci_checks.tcl
	$(call orfs,$(PART)) CHECK_STAGE=3_3_place_gp run RUN_SCRIPT=flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	! grep -E '\[WARNING STA-[0-9]+\].*not found' $(call logs,$(PART))/ci_checks.log
	grep -q '^CHECKS PASS' $(call logs,$(PART))/ci_checks.log
	@echo "placed database: $(PART_DIR)/global_place.odb"

# ============================================================================
# Cleaning
# ============================================================================

clean-partition:
	rm -rf $(PART_DIR)/results $(PART_DIR)/logs $(PART_DIR)/reports $(PART_DIR)/objects $(PART_DIR)/*.odb $(PART_DIR)/synth.v
	rm -f $(BUILD)/stamps/$(PART)_*

clean-top:
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/objects $(TOP_DIR)/*.odb $(TOP_DIR)/synth.v
	rm -f $(BUILD)/stamps/$(TOP)_*

-include scripts/checks.mk
-include model/model.mk
