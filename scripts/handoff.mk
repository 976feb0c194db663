# ============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_CHECK   := $(HANDOFF)/check
HANDOFF_FAULTS  := $(HANDOFF_CHECK)/faults
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_THREADS ?= 4
HANDOFF_TCL     := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA     := sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON  := $(PYTHON_EXE) scripts/handoff_check.py
HANDOFF_SCRIPTS := scripts/handoff_common.tcl scripts/handoff_views.tcl

# Liberty corners and sign-off's extraction for each. ASAP7 has one RC set,
# so the three SPEF files hold the same extraction.
HANDOFF_CORNERS := slow typical fast
handoff_extraction = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
HANDOFF_SPEFS   := SS TT FF

HANDOFF_MODES     := func shift
HANDOFF_SDC_func  := $(TOP_SDC)
HANDOFF_SDC_shift := constraints/$(TOP)_shift.sdc

# Top's Liberty arcs against its own timing at SS, in ps. A clock-to-output
# is looked up in a table of total load, a few ps off the RC net behind the
# pin, while setup and hold come out exact.
HANDOFF_TOLERANCE ?= 5

.PHONY: handoff handoff-views handoff-checks handoff-faults
.PHONY: handoff-manifest handoff-gds handoff-abstract handoff-readback handoff-timing
.PHONY: handoff-corners handoff-no-256x64 handoff-logs

# ============================================================================
# Views
# ============================================================================

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(level).gds $(level).lef $(level).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) \
                   $(foreach spef,$(HANDOFF_SPEFS),$(level)_$(spef).spef)) \
                 $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

handoff-views: $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

HANDOFF_SETTINGS := SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS \
                    GDS_ALLOW_EMPTY PLATFORM_TCL DESIGN_NAME

$(HANDOFF_CHECK)/%_settings.txt: flow/%/config.mk flow/lib/common.mk
	mkdir -p $(@D)
	$(call orfs,$*) $(addprefix print-,$(HANDOFF_SETTINGS)) \
	  | grep -E '^($(subst $(space),|,$(HANDOFF_SETTINGS))):' > $@.part
	test $$(wc -l < $@.part) = $(words $(HANDOFF_SETTINGS))
	mv $@.part $@

# Sessions read the partition's views from the hand-off folder.
handoff_env = SETTINGS=$(HANDOFF_CHECK)/$(1)_settings.txt HANDOFF=$(HANDOFF) BLOCK_VIEWS=$(PART_DIR)/views

# $(call handoff_run,LOG,COMMAND)
handoff_run = ( $(2) ) > $(1) 2>&1 || { rm -f $@; tail -n 5 $(1); echo "FAIL session: see $(1)"; exit 1; }

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# GDS and netlists
define handoff_copy_rule
$(HANDOFF)/$(1).$(2): $(call results,$(1))/6_final.$(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(foreach kind,gds v,$(eval $(call handoff_copy_rule,$(level),$(kind)))))

# The flow's rule for the partition's abstract would rebuild the partition,
# so it is no prerequisite here. The copy keeps the abstract's date.
$(HANDOFF)/$(PART).lef: FORCE
	mkdir -p $(@D)
	cmp -s $(PART_DIR)/views/$(PART).lef $@ || cp -p $(PART_DIR)/views/$(PART).lef $@

# Partition timing views
$(HANDOFF)/$(PART)_%.lib: $(PART_DIR)/views/$(PART)_%.lib
	mkdir -p $(@D)
	cp $< $@

# Sign-off's extraction is the one its timing read. It serves only while
# sign-off's layout is the database handed off.
define handoff_spef_rule
$(HANDOFF)/$(1)_%.spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/%.spef $(call results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cmp -s $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb $(call results,$(1))/6_final.odb \
	  || { echo "FAIL spef $(1): sign-off extracted another database than 6_final.odb"; exit 1; }
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_spef_rule,$(level))))

# ----------------------------------------------------------------------------
# Top abstract, timing models and constraints
# ----------------------------------------------------------------------------

# Constraints of the timing models
$(HANDOFF_CHECK)/$(TOP)_views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

# Top abstract
$(HANDOFF)/$(TOP).lef: $(TOP_RES)/6_final.odb $(HANDOFF_CHECK)/$(TOP)_settings.txt $(HANDOFF_SCRIPTS)
	$(call handoff_run,$(HANDOFF_CHECK)/$(TOP)_abstract.log,\
	  $(call handoff_env,$(TOP)) VIEW=abstract ODB=$< OUT=$@ $(HANDOFF_TCL) scripts/handoff_views.tcl)

# Timing model of each corner
define handoff_model_rule
$(HANDOFF)/$(TOP)_$(1).lib: $(TOP_RES)/6_final.odb $(HANDOFF)/$(TOP)_$(call handoff_extraction,$(1)).spef \
                            $(HANDOFF)/$(PART)_$(1).lib $(HANDOFF_CHECK)/$(TOP)_views.sdc \
                            $(HANDOFF_CHECK)/$(TOP)_settings.txt $(HANDOFF_SCRIPTS)
	$$(call handoff_run,$(HANDOFF_CHECK)/$(TOP)_$(1).log,\
	  $(call handoff_env,$(TOP)) VIEW=timing CORNER=$(1) ODB=$$< SDC=$(HANDOFF_CHECK)/$(TOP)_views.sdc \
	  SPEF=$(HANDOFF)/$(TOP)_$(call handoff_extraction,$(1)).spef OUT=$$@ $(HANDOFF_TCL) scripts/handoff_views.tcl)
endef

# Constraints of each mode
define handoff_sdc_rule
$(HANDOFF)/$(TOP)_$(1).sdc: $(TOP_RES)/6_final.odb $(HANDOFF_SDC_$(1)) $(addprefix $(HANDOFF)/$(TOP)_,$(addsuffix .spef,$(HANDOFF_SPEFS))) \
                            $(addprefix $(HANDOFF)/$(PART)_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
                            $(HANDOFF_CHECK)/$(TOP)_settings.txt $(HANDOFF_SCRIPTS)
	$$(call handoff_run,$(HANDOFF_CHECK)/$(TOP)_$(1)_sdc.log,\
	  $(call handoff_env,$(TOP)) VIEW=constraints MODE=$(1) ODB=$$< SDC=$(HANDOFF_SDC_$(1)) \
	  SPEF='$(HANDOFF)/$(TOP)_{corner}.spef' OUT=$$@ $(HANDOFF_TCL) scripts/handoff_views.tcl)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# ============================================================================
# Read-back
# ============================================================================

# $(call handoff_check,NAME,COMMAND), kept in check/NAME.txt
handoff_check = mkdir -p $(HANDOFF_CHECK) && ( $(2) ) 2>&1 | tee $(HANDOFF_CHECK)/$(1).txt

handoff_allow_empty = $$(sed -n 's/^GDS_ALLOW_EMPTY: //p' $(HANDOFF_CHECK)/$(TOP)_settings.txt)

HANDOFF_ORIGINS := \
  $(foreach level,$(LEVELS),\
    --view '$(level).gds=$(call results,$(level))/6_final.gds' \
    --view '$(level).v=$(call results,$(level))/6_final.v' \
    $(foreach spef,$(HANDOFF_SPEFS),--view '$(level)_$(spef).spef=$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(spef).spef')) \
  --view '$(PART).lef=$(PART_DIR)/views/$(PART).lef' \
  $(foreach corner,$(HANDOFF_CORNERS),--view '$(PART)_$(corner).lib=$(PART_DIR)/views/$(PART)_$(corner).lib') \
  --view '$(TOP).lef=write_abstract_lef on $(TOP_RES)/6_final.odb' \
  $(foreach corner,$(HANDOFF_CORNERS),\
    --view '$(TOP)_$(corner).lib=write_timing_model on $(TOP_RES)/6_final.odb with $(TOP)_$(call handoff_extraction,$(corner)).spef') \
  $(foreach mode,$(HANDOFF_MODES),--view '$(TOP)_$(mode).sdc=write_sdc of $(HANDOFF_SDC_$(mode)) on $(TOP_RES)/6_final.odb')

handoff-checks: handoff-manifest handoff-gds handoff-abstract handoff-readback handoff-timing handoff-corners \
                handoff-no-256x64 handoff-logs

# Presence, sizes and origins
handoff-manifest:
	$(call handoff_check,manifest,$(HANDOFF_PYTHON) manifest --folder $(HANDOFF) --out $(HANDOFF)/manifest.txt $(HANDOFF_ORIGINS))

# The flow merges the partition's GDS into the top's (ADDITIONAL_GDS).
handoff-gds: $(HANDOFF_CHECK)/$(TOP)_settings.txt
	$(call handoff_check,gds,\
	  status=0; \
	  $(HANDOFF_PYTHON) gds --level $(PART) --gds $(HANDOFF)/$(PART).gds --allow-empty "$(handoff_allow_empty)" \
	    || status=1; \
	  $(HANDOFF_PYTHON) gds --level $(TOP) --gds $(HANDOFF)/$(TOP).gds --allow-empty "$(handoff_allow_empty)" \
	    --block $(PART)=$(HANDOFF)/$(PART).gds || status=1; \
	  exit $$status)

# $(call handoff_session,LOG,COMMAND)
handoff_session = ( $(2) ) > $(1) 2>&1 && rc=0 || rc=$$?; grep -E '^(PASS|FAIL|NOTE|ERROR) ' $(1) || true; test $$rc = 0

# Pins and size of both abstracts
handoff-abstract: $(HANDOFF_CHECK)/$(TOP)_settings.txt
	$(call handoff_check,abstract,\
	  $(call handoff_session,$(HANDOFF_CHECK)/abstract.log,\
	    $(call handoff_env,$(TOP)) ABSTRACTS="$(HANDOFF)/$(PART).lef $(HANDOFF)/$(TOP).lef" \
	    OUT=$(HANDOFF_CHECK)/abstracts.txt $(HANDOFF_TCL) scripts/handoff_abstract.tcl) \
	  && $(HANDOFF_PYTHON) abstract --listing $(HANDOFF_CHECK)/abstracts.txt \
	       $(foreach level,$(LEVELS),--netlist $(level)=$(HANDOFF)/$(level).v --gds $(level)=$(HANDOFF)/$(level).gds))

# $(call handoff_readback,LEVEL,MODE,SDC)
handoff_log      = $(HANDOFF_CHECK)/readback_$(1)$(if $(2),_$(2))$(if $(3),_committed).log
handoff_readback = $(call handoff_session,$(call handoff_log,$(1),$(2),$(3)),\
                     $(call handoff_env,$(1)) LEVEL=$(1) NETLIST=$(HANDOFF)/$(1).v SPEF='$(HANDOFF)/$(1)_{corner}.spef' \
                     $(if $(2),MODE=$(2) SDC=$(or $(3),$(HANDOFF)/$(TOP)_$(2).sdc)) $(if $(3),COMMITTED=1) \
                     $(HANDOFF_TCL) scripts/handoff_readback.tcl)

# $(call handoff_slacks,MODE,SDC)
handoff_slacks = sed -n 's/^PASS sdc .*worst slack (ps) //p' $(call handoff_log,$(TOP),$(1),$(2))

# Netlists, parasitics and constraints. Each mode's written constraints
# must time the top as the committed ones do.
handoff-readback: $(HANDOFF_CHECK)/$(PART)_settings.txt $(HANDOFF_CHECK)/$(TOP)_settings.txt
	$(call handoff_check,readback,\
	  status=0; \
	  ( $(call handoff_readback,$(PART)) ) || status=1; \
	  $(foreach mode,$(HANDOFF_MODES),\
	    ( $(call handoff_readback,$(TOP),$(mode)) ) || status=1; \
	    ( $(call handoff_readback,$(TOP),$(mode),$(HANDOFF_SDC_$(mode))) ) || status=1; \
	    written="$$($(call handoff_slacks,$(mode)))"; \
	    if [ -n "$$written" ] && [ "$$written" = "$$($(call handoff_slacks,$(mode),committed))" ]; then \
	      echo "PASS sdc $(TOP) $(mode)       worst slacks as with $(HANDOFF_SDC_$(mode)) at SS TT and FF"; \
	    else echo "FAIL sdc $(TOP) $(mode)       worst slacks differ from $(HANDOFF_SDC_$(mode))"; status=1; fi;) \
	  exit $$status)

# $(call handoff_model,LIBERTY,OUT)
handoff_model = $(call handoff_env,$(TOP)) KIND=model MODEL=$(1) WRAPPER=$(HANDOFF_CHECK)/$(TOP)_model.v \
                  OTHER_MODELS="$(HANDOFF)/$(TOP)_typical.lib $(HANDOFF)/$(TOP)_fast.lib" SDC=$(TOP_SDC) OUT=$(2) \
                  $(HANDOFF_STA) scripts/handoff_timing.tcl

# Top's model against its own timing
handoff-timing: $(HANDOFF_CHECK)/$(TOP)_settings.txt
	$(call handoff_check,timing,\
	  status=0; \
	  $(HANDOFF_PYTHON) wrapper --netlist $(HANDOFF)/$(TOP).v --cell $(TOP) --out $(HANDOFF_CHECK)/$(TOP)_model.v \
	    || status=1; \
	  ( $(call handoff_session,$(HANDOFF_CHECK)/timing_design.log,\
	      $(call handoff_env,$(TOP)) KIND=design ODB=$(TOP_RES)/6_final.odb SPEF=$(HANDOFF)/$(TOP)_SS.spef \
	      SDC=$(TOP_SDC) OUT=$(HANDOFF_CHECK)/timing_design.tsv $(HANDOFF_TCL) scripts/handoff_timing.tcl) ) || status=1; \
	  ( $(call handoff_session,$(HANDOFF_CHECK)/timing_model.log,\
	      $(call handoff_model,$(HANDOFF)/$(TOP)_slow.lib,$(HANDOFF_CHECK)/timing_model.tsv)) ) || status=1; \
	  $(HANDOFF_PYTHON) compare --model $(HANDOFF_CHECK)/timing_model.tsv --design $(HANDOFF_CHECK)/timing_design.tsv \
	    --tolerance $(HANDOFF_TOLERANCE) || status=1; \
	  exit $$status)

# Clock-to-output order of the corners
handoff-corners:
	$(call handoff_check,corners,\
	  status=0; \
	  $(foreach level,$(LEVELS),\
	    $(HANDOFF_PYTHON) corners --level $(level) \
	      $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(HANDOFF)/$(level)_$(corner).lib) || status=1;) \
	  exit $$status)

# check_no_256x64.py reads no SPEF or SDC file, so the manifest step
# searches those.
HANDOFF_SEARCHED := $(filter %.v %.lef %.lib %.gds,$(HANDOFF_FILES))

handoff-no-256x64:
	$(call handoff_check,no_256x64,\
	  $(PYTHON_EXE) scripts/check_no_256x64.py $(HANDOFF_SEARCHED) > $(HANDOFF_CHECK)/no_256x64.log 2>&1 \
	    && rc=0 || rc=$$?; \
	  tail -n 1 $(HANDOFF_CHECK)/no_256x64.log; \
	  if [ $$rc = 0 ]; then echo "PASS no_256x64               $(words $(HANDOFF_SEARCHED)) views read and none names a 256x64 SRAM"; \
	  else grep -E '^(HIT|ERROR) ' $(HANDOFF_CHECK)/no_256x64.log | head -n 5; \
	       echo "FAIL no_256x64               see $(HANDOFF_CHECK)/no_256x64.log"; exit 1; fi)

# Errors and unmatched names in every session
handoff-logs:
	$(call handoff_check,logs,$(HANDOFF_PYTHON) logs $(wildcard $(HANDOFF_CHECK)/*.log))

# ============================================================================
# Each check fails once on a bad input
# ============================================================================

# Fault logs stay in the hand-off folder
handoff-faults: CHECKS := $(HANDOFF_FAULTS)
handoff-faults:
	mkdir -p $(HANDOFF_FAULTS)/shifted $(HANDOFF_FAULTS)/truncated
	$(PYTHON_EXE) $(CASES)/handoff/add_empty_cell.py $(HANDOFF)/$(TOP).gds $(HANDOFF_FAULTS)/empty_cell.gds
	awk -f $(CASES)/handoff/truncate_liberty.awk $(HANDOFF)/$(TOP)_slow.lib > $(HANDOFF_FAULTS)/truncated/$(TOP)_slow.lib
	awk -f $(CASES)/handoff/shift_setup.awk $(HANDOFF)/$(TOP)_slow.lib > $(HANDOFF_FAULTS)/shifted/$(TOP)_slow.lib
	# Each mutation must have changed its input
	for pair in $(TOP).gds:empty_cell.gds $(TOP)_slow.lib:truncated/$(TOP)_slow.lib $(TOP)_slow.lib:shifted/$(TOP)_slow.lib; do \
	  ! cmp -s $(HANDOFF)/$${pair%%:*} $(HANDOFF_FAULTS)/$${pair##*:} || { echo "mutation $${pair##*:} changed nothing"; exit 1; }; \
	done
	$(call expect_failure,handoff_empty_cell,^FAIL gds $(TOP) .*empty cell vrs_spare,\
	  $(HANDOFF_PYTHON) gds --level $(TOP) --gds $(HANDOFF_FAULTS)/empty_cell.gds --allow-empty "$(handoff_allow_empty)")
	$(call expect_failure,handoff_truncated_liberty,^FAIL liberty $(TOP)_slow.lib does not load,\
	  $(call handoff_model,$(HANDOFF_FAULTS)/truncated/$(TOP)_slow.lib,$(HANDOFF_FAULTS)/truncated/timing_model.tsv))
	$(call expect_failure,handoff_shifted_arc,^FAIL timing .*setup of quad_valid to clk,\
	  $(call handoff_model,$(HANDOFF_FAULTS)/shifted/$(TOP)_slow.lib,$(HANDOFF_FAULTS)/shifted/timing_model.tsv) \
	  && $(HANDOFF_PYTHON) compare --model $(HANDOFF_FAULTS)/shifted/timing_model.tsv \
	       --design $(HANDOFF_CHECK)/timing_design.tsv --tolerance $(HANDOFF_TOLERANCE))
	rm -f $(HANDOFF_FAULTS)/empty_cell.gds $(HANDOFF_FAULTS)/truncated/$(TOP)_slow.lib $(HANDOFF_FAULTS)/shifted/$(TOP)_slow.lib

# ============================================================================
# Whole hand-off
# ============================================================================

HANDOFF_REPORTS := manifest gds abstract readback timing corners no_256x64 logs faults

# Views that fail to build are reported missing by the checks, which all run.
handoff:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(addprefix $(HANDOFF_CHECK)/,$(addsuffix .txt,$(HANDOFF_REPORTS) summary))
	@status=0; \
	SECONDS=0; $(MAKE) --no-print-directory -k handoff-views || status=1; views=$$SECONDS; \
	SECONDS=0; $(MAKE) --no-print-directory -k handoff-checks || status=1; checks=$$SECONDS; \
	SECONDS=0; $(MAKE) --no-print-directory handoff-faults 2>&1 | tee $(HANDOFF_CHECK)/faults.txt || status=1; \
	faults=$$SECONDS; \
	for report in $(HANDOFF_REPORTS); do \
	  if [ -f $(HANDOFF_CHECK)/$$report.txt ]; then \
	    grep -E '^(PASS|FAIL|NOTE) |^fault [a-z_0-9]+: ' $(HANDOFF_CHECK)/$$report.txt || true; \
	  else echo "FAIL $$report did not run"; fi; \
	done > $(HANDOFF_CHECK)/summary.txt; \
	grep -q '^FAIL' $(HANDOFF_CHECK)/summary.txt && status=1; \
	echo "handoff: views $$views s, checks $$checks s, faults $$faults s; $(HANDOFF)/manifest.txt"; \
	grep '^FAIL' $(HANDOFF_CHECK)/summary.txt || true; \
	echo "handoff: $$(grep -c '^PASS' $(HANDOFF_CHECK)/summary.txt) passed, $$(grep -c '^FAIL' $(HANDOFF_CHECK)/summary.txt) failed"; \
	if [ $$status = 0 ]; then echo "HANDOFF PASS"; else echo "HANDOFF FAIL"; fi; \
	exit $$status
