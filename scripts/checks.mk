# ============================================================================
# checks.mk
# Sign-off runs, the project's own checks and their faults
# ============================================================================

SIGNOFF       ?= signoff
PYTHON_EXE    ?= python3
CHECK_THREADS ?= 4
CHECK_TCL     := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECKS        := $(BUILD)/checks
LEVELS        := vrs_partition vrs_resolver

# Mutants are part of the function runs since the testbench passed, and
# coverage since RTL freeze. SIGNOFF_MUTANTS= (empty) leaves mutants out
# while working.
SIGNOFF_MUTANTS ?= ,mutants
SIGNOFF_ONLY    := lock,design,bench,coverage$(SIGNOFF_MUTANTS)

.PHONY: test $(addprefix test-,$(LEVELS))
.PHONY: check-no-256x64 check-targets check-faults early $(addprefix early-,$(LEVELS)) power-sources

# ============================================================================
# Function runs
# ============================================================================

test: $(addprefix test-,$(LEVELS))

$(addprefix test-,$(LEVELS)): test-%:
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_ONLY) --out $(CHECKS)/test_$*

# ============================================================================
# No 256x64 SRAM in any built view
# ============================================================================

# Netlists, databases, abstracts, timing views and layouts of both levels,
# and the run-time platform that the flow reads them with
NO_256X64_VIEWS = $(wildcard $(BUILD)/vrs_*/synth.v $(BUILD)/vrs_*/*.odb \
                    $(BUILD)/vrs_*/*.def $(BUILD)/vrs_*/*.gds \
                    $(BUILD)/vrs_*/views/*.lef $(BUILD)/vrs_*/views/*.lib \
                    $(BUILD)/vrs_*/results/asap7/vrs_*/base/6_final.gds \
                    $(BUILD)/vrs_*/results/asap7/vrs_*/base/6_final.v \
                    $(BUILD)/signoff/vrs_*/layout/final.v) \
                  $(PLATFORM)/lef $(PLATFORM)/gds $(PLATFORM)/verilog \
                  $(wildcard $(PLATFORM)/lib/NLDM/fake*.lib)

check-no-256x64:
	$(PYTHON_EXE) scripts/check_no_256x64.py $(NO_256X64_VIEWS)

# ============================================================================
# Floorplan and scan targets of a placed level
# ============================================================================

# CI places the partition only. Once both levels are placed, run with
# TARGET_LEVELS="vrs_partition vrs_resolver" TARGET_STAGE=place.
TARGET_LEVELS   ?= vrs_partition
TARGET_STAGE    ?= global_place
TARGET_SETTINGS := MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS
nothing         :=
space           := $(nothing) $(nothing)

target_env = LEVEL=$(1) LEGALIZED=$(if $(filter floorplan global_place,$(TARGET_STAGE)),0,1) \
             ODB=$(BUILD)/$(1)/$(TARGET_STAGE).odb \
             SETTINGS=$(CHECKS)/$(1)_settings.txt \
             CHAINS=$(BUILD)/$(1)/scan_chains.txt \
             SYNCHRONIZERS=$(BUILD)/$(1)/results/asap7/$(1)/base/synchronizers.txt

# The flow's own values, from ORFS with the level's configuration
$(CHECKS)/%_settings.txt: flow/%/config.mk flow/lib/common.mk
	mkdir -p $(CHECKS)
	$(call orfs,$*) $(addprefix print-,$(TARGET_SETTINGS)) \
	  | grep -E '^($(subst $(space),|,$(TARGET_SETTINGS))):' > $@

check-targets: $(foreach level,$(TARGET_LEVELS),$(CHECKS)/$(level)_settings.txt)
	$(foreach level,$(TARGET_LEVELS),$(call target_env,$(level)) $(CHECK_TCL) scripts/check_targets.tcl &&) true

# ============================================================================
# Each own check fails once on a bad input
# ============================================================================

# expect_failure NAME, EXPECTED OUTPUT, COMMAND
expect_failure = @echo "fault $(1)"; \
  if ( $(3) ) > $(CHECKS)/fault_$(1).log 2>&1; then \
    echo "fault $(1): the check passed"; exit 1; \
  elif ! grep -q '$(2)' $(CHECKS)/fault_$(1).log; then \
    echo "fault $(1): the check failed without '$(2)'"; tail -5 $(CHECKS)/fault_$(1).log; exit 1; \
  else \
    echo "fault $(1): caught ($(2))"; \
  fi

CASES := tests/cases

check-faults: $(CHECKS)/vrs_partition_settings.txt
	mkdir -p $(CHECKS)
	$(call expect_failure,netlist_256x64,^HIT ,$(PYTHON_EXE) scripts/check_no_256x64.py $(CASES)/no_256x64/scoreboard_bank.v)
	$(call expect_failure,unreadable_gds,^ERROR .*unreadable,$(PYTHON_EXE) scripts/check_no_256x64.py $(CASES)/no_256x64/not_a_layout.gds)
	$(call expect_failure,routing_layer,^FAIL routing_layers,\
	  $(call target_env,vrs_partition) SETTINGS=$(CASES)/targets/partition_settings_m6.txt $(CHECK_TCL) scripts/check_targets.tcl)
	$(call expect_failure,long_chain,^FAIL scan_chains,\
	  $(call target_env,vrs_partition) CHAINS=$(CASES)/targets/partition_chains_long.txt $(CHECK_TCL) scripts/check_targets.tcl)
	ODB=$(BUILD)/vrs_partition/$(TARGET_STAGE).odb OUT=$(CHECKS)/row_in_keepout.odb $(CHECK_TCL) $(CASES)/targets/row_in_keepout.tcl \
	  > $(CHECKS)/row_in_keepout.log 2>&1
	$(call expect_failure,row_in_keepout,^FAIL keepout *1 rows inside,\
	  $(call target_env,vrs_partition) ODB=$(CHECKS)/row_in_keepout.odb $(CHECK_TCL) scripts/check_targets.tcl)

# ============================================================================
# Core status crossings with skew
# ============================================================================

# The testbench's read at a core reset, with core_ready or read_ack late at
# the APB side's synchronizer by up to one core period. The sign-off bench
# cannot delay a net inside the design, so this build wraps it.
SKEW          := $(CHECKS)/crossing_skew
SKEW_PS       ?= 0 300 600 900 1100
SKEW_NETS     ?= core_ready read_ack
SKEW_RTL_DIR  ?= rtl
SKEW_RTL      := $(SKEW_RTL_DIR)/vrs_pkg.sv $(filter-out $(SKEW_RTL_DIR)/vrs_pkg.sv,$(sort $(wildcard $(SKEW_RTL_DIR)/*.sv)))
SKEW_BENCH    := tb/vrs_tb_pkg.sv $(filter-out tb/vrs_tb_pkg.sv,$(sort $(wildcard tb/*.sv)))
SKEW_MODELS   := sim/ICGx1_ASAP7_75t_L.v sim/ICGx1_ASAP7_75t_SL.v sim/ICGx3_ASAP7_75t_L.v \
                 macros/fakeram7_128x64.v macros/fakeram7_256x32.v
SKEW_SOURCES  := $(SKEW_MODELS) $(SKEW_RTL) $(SKEW_BENCH) sim/vrs_crossing_skew_tb.sv

.PHONY: crossing-skew crossing-skew-fault

$(SKEW)/obj/crossing_skew: $(SKEW_SOURCES)
	mkdir -p $(SKEW)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-groups $(CHECK_THREADS) --output-split-cfuncs 1000 -j $(CHECK_THREADS) \
	  --MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --top-module vrs_crossing_skew_tb -Itb -I$(SKEW_RTL_DIR) --Mdir $(SKEW)/obj -o crossing_skew \
	  $(SKEW_SOURCES) > $(SKEW)/build.log 2>&1 || { tail -20 $(SKEW)/build.log; exit 1; }

# Every run must end with BENCH PASS and no failure
crossing-skew: $(SKEW)/obj/crossing_skew
	status=0; \
	for net in $(SKEW_NETS); do \
	  for skew in $(SKEW_PS); do \
	    log=$(SKEW)/$${net}_$${skew}ps.log; \
	    code=0; \
	    $< +test=read_reset +skewed=$$net +skew_ps=$$skew +period_ns=1.111 > $$log 2>&1 || code=$$?; \
	    summary=$$(grep -m1 '^read at a core reset' $$log || true); \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q 'BENCH FAIL\|%Error' $$log && [ -n "$$summary" ]; then \
	      echo "PASS $$net $$skew ps: $$summary"; \
	    else \
	      echo "FAIL $$net $$skew ps: $${summary:-no summary}, see $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The crossing before the hold limit request and the fixed read window
# (tests/cases/crossing_skew) must fail the check with core_ready late
SKEW_FAULT := $(CHECKS)/crossing_skew_fault

crossing-skew-fault:
	rm -rf $(SKEW_FAULT)
	mkdir -p $(SKEW_FAULT)
	cp -r rtl $(SKEW_FAULT)/rtl
	patch -s -d $(SKEW_FAULT) -p1 < $(CASES)/crossing_skew/frozen_crossing.patch
	$(call expect_failure,crossing_frozen,^FAIL core_ready 600 ps,\
	  $(MAKE) --no-print-directory crossing-skew SKEW=$(SKEW_FAULT)/run SKEW_RTL_DIR=$(SKEW_FAULT)/rtl \
	    SKEW_NETS=core_ready SKEW_PS=600)

# ============================================================================
# The forward run fails once on each of its bad inputs
# ============================================================================

# The top's bench, built as the sign-off command builds it, against a copy
# of the RTL and the bench with one patch of tests/cases/bench applied.
# BENCH_FAULT_PATCH names the patch and BENCH_FAULT_DIR the copy.
BENCH_FAULTS       := $(CHECKS)/bench_faults
BENCH_FAULT_MODELS := sim/ICGx1_ASAP7_75t_L.v sim/ICGx1_ASAP7_75t_SL.v sim/ICGx3_ASAP7_75t_L.v \
                      macros/fakeram7_128x64.v macros/fakeram7_256x32.v

.PHONY: bench-faults bench-fault-run

bench-fault-run:
	rm -rf $(BENCH_FAULT_DIR)
	mkdir -p $(BENCH_FAULT_DIR)
	cp -r rtl tb $(BENCH_FAULT_DIR)/
	patch -s -d $(BENCH_FAULT_DIR) -p1 < $(BENCH_FAULT_PATCH)
	cd $(BENCH_FAULT_DIR) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-groups $(CHECK_THREADS) --output-split-cfuncs 1000 -j $(CHECK_THREADS) \
	  --MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module vrs_resolver_tb -Itb -Irtl --Mdir obj -o bench \
	  $(addprefix $(CURDIR)/,$(BENCH_FAULT_MODELS)) rtl/vrs_pkg.sv $$(ls rtl/*.sv | grep -v '/vrs_pkg.sv$$') \
	  tb/vrs_tb_pkg.sv $$(ls tb/*.sv | grep -v '/vrs_tb_pkg.sv$$') > build.log 2>&1 || { tail -20 build.log; exit 1; }
	code=0; $(BENCH_FAULT_DIR)/obj/bench +test=forward +period_ns=1.111 > $(BENCH_FAULT_DIR)/forward.log 2>&1 || code=$$?; \
	  cat $(BENCH_FAULT_DIR)/forward.log; \
	  [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_FAULT_DIR)/forward.log | tail -n 1)" = "BENCH PASS" ] && \
	  ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(BENCH_FAULT_DIR)/forward.log

# A fine retire's stall raised with no retire waiting, and a ROP model that
# clears its retire word once the retire is taken
bench-faults:
	mkdir -p $(CHECKS)
	$(call expect_failure,stall_without_retire,forward: fine quads [0-9]* and [0-9]* on one tile: writes 2 cycles apart,\
	  $(MAKE) --no-print-directory bench-fault-run BENCH_FAULT_DIR=$(BENCH_FAULTS)/stall_without_retire \
	    BENCH_FAULT_PATCH=$(CASES)/bench/stall_without_retire.patch)
	$(call expect_failure,retire_word_cleared,forward: rop[0-3]_rt_data does not hold the fine retire,\
	  $(MAKE) --no-print-directory bench-fault-run BENCH_FAULT_DIR=$(BENCH_FAULTS)/retire_word_cleared \
	    BENCH_FAULT_PATCH=$(CASES)/bench/retire_word_cleared.patch)

# ============================================================================
# Early sign-off: constraints and taps before routing
# ============================================================================

EARLY_vrs_partition := $(BUILD)/vrs_partition/global_place.odb
EARLY_vrs_resolver  := $(BUILD)/vrs_resolver/synth.v

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) --out $(CHECKS)/early_$*

# ============================================================================
# Feed points of the top's grid
# ============================================================================

power-sources: $(BUILD)/vrs_resolver/floorplan.odb
	ODB=$< OUT=signoff/vrs_resolver_power.toml $(CHECK_TCL) scripts/power_sources.tcl

# ============================================================================
# Whole sign-off
# ============================================================================

# Every level from the committed files to GDS, then the sign-off command
# at both levels and the project's own checks. A failure of one step is
# reported at the end, after the others have run.
.PHONY: signoff own-checks

signoff: flow
	status=0; \
	$(SIGNOFF) run signoff/vrs_partition.toml || status=1; \
	$(SIGNOFF) run signoff/vrs_resolver.toml || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(MAKE) check-targets TARGET_LEVELS="$(LEVELS)" TARGET_STAGE=place || status=1; \
	$(MAKE) check-targets TARGET_LEVELS="$(LEVELS)" TARGET_STAGE=final || status=1; \
	$(MAKE) -k check-no-256x64 check-faults || status=1; \
	$(MAKE) -k scan-shift four-state flat-timing own-faults || status=1; \
	$(MAKE) -k pin-orders-check pin-orders-faults || status=1; \
	exit $$status

-include scripts/own.mk
-include scripts/pins.mk
-include scripts/handoff.mk
