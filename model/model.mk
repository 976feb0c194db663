# ============================================================================
# model.mk
# Murphi protocol models, built and checked with Rumur
# ============================================================================

MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT     ?= $(MODEL_SRC)/../build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run is a model file, optionally with constants replaced. The drain
# property is proved on the smaller pipeline size only, because Rumur's
# liveness pass is too slow for the full one within the time limit.
MODEL_RUNS := vrs_link vrs_pipeline vrs_pipeline_drain

vrs_link_SOURCE           := vrs_link
vrs_link_EDIT             :=
vrs_pipeline_SOURCE       := vrs_pipeline
vrs_pipeline_EDIT         :=
vrs_pipeline_drain_SOURCE := vrs_pipeline
vrs_pipeline_drain_EDIT   := ORDERS=4 EXP_DEPTH=1 DRAIN_CHECK=true DEEP_COVERS=false

# Switches that each reproduce a recorded counterexample. model-mutants
# expects every one of them to fail.
MODEL_MUTANTS := \
  vrs_link:STRAY_IN_TRAFFIC \
  vrs_link:ROP_KEEPS_ON_RESET \
  vrs_pipeline:NO_SQUASH \
  vrs_pipeline:FINE_RELEASE_BARE \
  vrs_pipeline:RELEASE_AT_TOP \
  vrs_pipeline:NO_RECHECK \
  vrs_pipeline:LOOKUP_STALLS \
  vrs_pipeline:STRAY_IN_TRAFFIC

# sed script that sets constant NAME to VALUE for each NAME=VALUE
model_edit = $(foreach kv,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(kv))) *: *\)[^;]*;/\1$(word 2,$(subst =, ,$(kv)));/')

.PHONY: model model-mutants

model: $(foreach r,$(MODEL_RUNS),$(MODEL_OUT)/$(r).pass)

$(MODEL_OUT):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Generate, compile, run
# ----------------------------------------------------------------------------

define model_run
$(MODEL_OUT)/$(1).m: $(MODEL_SRC)/$($(1)_SOURCE).m $(MODEL_SRC)/model.mk | $(MODEL_OUT)
	sed -e '' $(call model_edit,$($(1)_EDIT)) $$< > $$@
	for kv in $($(1)_EDIT); do grep -q "^  $$$${kv%%=*} *: *$$$${kv#*=};" $$@ || { echo "model: $$$$kv not applied" >&2; exit 1; }; done

$(MODEL_OUT)/$(1).c: $(MODEL_OUT)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --output $$@ $$<

$(MODEL_OUT)/$(1).bin: $(MODEL_OUT)/$(1).c
	$(MODEL_CC) -O2 -mcx16 -o $$@ $$< -lpthread

$(MODEL_OUT)/$(1).pass: $(MODEL_OUT)/$(1).bin
	@rm -f $$@
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $$< > $(MODEL_OUT)/$(1).log 2>&1; rc=$$$$?; \
	end=$$$$(date +%s); \
	echo "$(1): exit $$$$rc, $$$$((end - start)) s" | tee -a $(MODEL_OUT)/$(1).log; \
	if [ $$$$rc -eq 124 ]; then echo "$(1): over $(MODEL_LIMIT) s, cut the model down" >&2; exit 1; fi; \
	if [ $$$$rc -ne 0 ]; then echo "$(1): failed, see $(MODEL_OUT)/$(1).log" >&2; exit 1; fi; \
	grep -q "No error found" $(MODEL_OUT)/$(1).log || { echo "$(1): no result line" >&2; exit 1; }; \
	grep -q "not hit" $(MODEL_OUT)/$(1).log && { echo "$(1): cover not hit" >&2; exit 1; }; \
	grep -A2 "State Space Explored" $(MODEL_OUT)/$(1).log | tail -1 | tee $$@
endef

$(foreach r,$(MODEL_RUNS),$(eval $(call model_run,$(r))))

# ----------------------------------------------------------------------------
# Mutants: each switch must give a counterexample
# ----------------------------------------------------------------------------

model-mutants: | $(MODEL_OUT)
	@fail=0; \
	for m in $(MODEL_MUTANTS); do \
	  src=$${m%%:*}; sw=$${m#*:}; run=$(MODEL_OUT)/mutant_$${src}_$$sw; \
	  sed -e "s/^\(  $$sw *: *\)false;/\1true;/" $(MODEL_SRC)/$$src.m > $$run.m; \
	  grep -q "^  $$sw *: *true;" $$run.m || { echo "$$m: switch not found"; fail=1; continue; }; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $$run.c $$run.m && \
	  $(MODEL_CC) -O2 -mcx16 -o $$run.bin $$run.c -lpthread || { fail=1; continue; }; \
	  timeout $(MODEL_LIMIT) $$run.bin > $$run.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "error(s) found" $$run.log; then \
	    echo "$$m: counterexample: $$(grep -A2 'error trace for' $$run.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$m: NO counterexample (exit $$rc)"; fail=1; \
	  fi; \
	done; \
	exit $$fail
