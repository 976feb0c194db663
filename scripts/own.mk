# ============================================================================
# own.mk
# Scan shift, four-state and flat timing of both levels
# ============================================================================

OWN           := $(CHECKS)/own
OWN_THREADS   ?= 3
OWN_SIMULATOR ?= verilator
OWN_CORNERS   ?= SS,FF
OWN_SIGNOFF   ?= $(BUILD)/signoff
OWN_INSTANCES := u_part0,u_part1,u_part2,u_part3

.PHONY: scan-shift four-state flat-timing own-faults own-stand-in

# ============================================================================
# Inputs
# ============================================================================

# Sign-off's final netlists and parasitics, with {corner} as SS or FF
OWN_PART_NETLIST ?= $(OWN_SIGNOFF)/vrs_partition/layout/final.v
OWN_TOP_NETLIST  ?= $(OWN_SIGNOFF)/vrs_resolver/layout/final.v
OWN_PART_SPEF    ?= $(OWN_SIGNOFF)/vrs_partition/parasitics/{corner}.spef
OWN_TOP_SPEF     ?= $(OWN_SIGNOFF)/vrs_resolver/parasitics/{corner}.spef
OWN_PART_CHAINS  ?= $(BUILD)/vrs_partition/scan_chains.txt
OWN_TOP_CHAINS   ?= $(BUILD)/vrs_resolver/scan_chains.txt
OWN_FUNC_MODE    := func=constraints/vrs_resolver.sdc
OWN_MODES        ?= $(OWN_FUNC_MODE),shift=constraints/vrs_resolver_shift.sdc

# STAND_IN=1 takes both levels from their placed databases, for work before
# routing. Flat timing then reads no parasitics, and nothing else may skip
# them.
OWN_STAND_IN := $(OWN)/stand_in
ifeq ($(STAND_IN),1)
OWN_PART_NETLIST := $(OWN_STAND_IN)/vrs_partition/final.v
OWN_TOP_NETLIST  := $(OWN_STAND_IN)/vrs_resolver/final.v
OWN_PART_SPEF    := $(OWN_STAND_IN)/vrs_partition/{corner}.spef
OWN_TOP_SPEF     := $(OWN_STAND_IN)/vrs_resolver/{corner}.spef
OWN_SKIP_SPEF    := --skip-spef
OWN_NETLISTS     := $(OWN_PART_NETLIST) $(OWN_TOP_NETLIST)
endif

# ============================================================================
# Stand-ins and cell models
# ============================================================================

own-stand-in: $(OWN_STAND_IN)/vrs_partition/final.v $(OWN_STAND_IN)/vrs_resolver/final.v

OWN_VIEWS_vrs_partition :=
OWN_VIEWS_vrs_resolver  := $(BUILD)/vrs_partition/views/vrs_partition_slow.lib

# The run-time platform is checked, not made: its rule replaces the whole
# folder, under anyone else's running flow.
own_platform = test -e $(PLATFORM)/.ready || { echo "ERROR no run-time platform: run make setup"; exit 1; }

define own_stand_in_rule
$(OWN_STAND_IN)/$(1)/final.v: $(BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb sim/stand_in.tcl
	$$(own_platform)
	mkdir -p $$(dir $$@)
	PLATFORM=$(PLATFORM) ODB=$$< NETLIST=$$@ SPEF=$$(dir $$@)SS.spef VIEWS="$(OWN_VIEWS_$(1))" \
	  openroad -no_init -no_splash -exit -threads $(OWN_THREADS) sim/stand_in.tcl > $$(dir $$@)stand_in.log 2>&1
endef

$(foreach level,vrs_partition vrs_resolver,$(eval $(call own_stand_in_rule,$(level))))

# Functional models of every cell in the three flavours, less the clock
# gates, whose Liberty has no function (sim/ holds their model)
$(OWN)/cells.v:
	$(own_platform)
	mkdir -p $(OWN)
	reads=""; \
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*; do \
	  reads="$$reads read_liberty -ignore_miss_func $$lib;"; \
	done; \
	yosys -q -l $(OWN)/cells.log -p "$$reads write_verilog -noattr $@.part"
	mv $@.part $@

OWN_MODELS := $(OWN)/cells.v sim/ICGx1_ASAP7_75t_L.v sim/ICGx1_ASAP7_75t_SL.v sim/ICGx3_ASAP7_75t_L.v macros/fakeram7_128x64.v macros/fakeram7_256x32.v

# ============================================================================
# Scan shift
# ============================================================================

# Shift with the resets released. The top shifts each partition copy's
# chains through its own ports (copy N on bits 8N to 8N+7).
OWN_PART_SHIFT := scan_en=1,test_mode=1,rst_n=1
OWN_TOP_SHIFT  := scan_en=1,test_mode=1,rst_n=1,presetn=1

# $(call own_scan_part,NETLIST,CHAINS,OUT)
own_scan_part = $(PYTHON_EXE) scripts/scan_shift.py --top vrs_partition --netlist $(1) --chains $(2) \
                  --hold $(OWN_PART_SHIFT) --models $(OWN_MODELS) --simulator $(OWN_SIMULATOR) \
                  --threads $(OWN_THREADS) --out $(3)

# $(call own_scan_top,NETLIST,CHAINS,OUT)
own_scan_top = $(PYTHON_EXE) scripts/scan_shift.py --top vrs_resolver --netlist $(1) --chains $(2) \
                 --block vrs_partition --block-netlist $(OWN_PART_NETLIST) --block-chains $(OWN_PART_CHAINS) \
                 --block-copies 4 --hold $(OWN_TOP_SHIFT) --models $(OWN_MODELS) --simulator $(OWN_SIMULATOR) \
                 --threads $(OWN_THREADS) --out $(3)

scan-shift: $(OWN)/cells.v $(OWN_NETLISTS)
	$(call own_scan_part,$(OWN_PART_NETLIST),$(OWN_PART_CHAINS),$(OWN)/scan_shift/vrs_partition)
	$(call own_scan_top,$(OWN_TOP_NETLIST),$(OWN_TOP_CHAINS),$(OWN)/scan_shift/vrs_resolver)

# ============================================================================
# Four-state
# ============================================================================

# Every input is held at 0, both resets for 8 pclk cycles (72 clk cycles),
# and the idle time after release covers the partitions' 128-cycle sweep.
# Data outputs may stay unknown while their valid is low. scan_out is data
# too: with scan_en low it shows the last flop of each chain, which can be
# a data register without reset.
OWN_TOP_CLOCKS  := clk=1.111,pclk=10
OWN_TOP_RESETS  := rst_n=clk,presetn=pclk
OWN_TOP_CONTROL := quad_ready,rel_valid,rop*_wr_valid,rop*_rt_ready,apb_pready,apb_pslverr
OWN_TOP_DATA    := rel_export,rel_tag,rop*_wr_data,apb_prdata,scan_out

OWN_PART_CLOCKS  := clk=1.111
OWN_PART_RESETS  := rst_n=clk
OWN_PART_CONTROL := credit_out,cpl_valid,ev_sweep_done,ev_stray_retire,ev_held,rop_wr_valid,rop_rt_ready
OWN_PART_DATA    := cpl_order,rop_wr_data,scan_out

# $(call own_four_part,NETLIST,OUT)
own_four_part = $(PYTHON_EXE) scripts/four_state.py --top vrs_partition --netlist $(1) \
                  --clocks $(OWN_PART_CLOCKS) --resets $(OWN_PART_RESETS) \
                  --control '$(OWN_PART_CONTROL)' --data '$(OWN_PART_DATA)' \
                  --reset-ns 20 --idle-ns 300 --models $(OWN_MODELS) --out $(2)

# $(call own_four_top,NETLIST,OUT)
own_four_top = $(PYTHON_EXE) scripts/four_state.py --top vrs_resolver --netlist $(1) \
                 --block vrs_partition --block-netlist $(OWN_PART_NETLIST) --block-instances $(OWN_INSTANCES) \
                 --clocks $(OWN_TOP_CLOCKS) --resets $(OWN_TOP_RESETS) \
                 --control '$(OWN_TOP_CONTROL)' --data '$(OWN_TOP_DATA)' \
                 --reset-ns 80 --idle-ns 600 --models $(OWN_MODELS) --out $(2)

four-state: $(OWN)/cells.v $(OWN_NETLISTS)
	$(call own_four_part,$(OWN_PART_NETLIST),$(OWN)/four_state/vrs_partition)
	$(call own_four_top,$(OWN_TOP_NETLIST),$(OWN)/four_state/vrs_resolver)

# ============================================================================
# Flat timing
# ============================================================================

# The partition's port budgets allow 30 ps of skew between its registers and
# the top's in functional mode. Shift's skew is reported only.
OWN_SKEW_LIMIT := func=30

# $(call own_flat,TOP_SPEF,CORNERS,MODES,OUT)
own_flat = $(PYTHON_EXE) scripts/flat_timing.py --top vrs_resolver --top-netlist $(OWN_TOP_NETLIST) \
             --block vrs_partition --block-netlist $(OWN_PART_NETLIST) --instances $(OWN_INSTANCES) \
             --top-spef '$(1)' --block-spef '$(OWN_PART_SPEF)' --platform $(PLATFORM) \
             --corners $(2) --modes '$(3)' --skew-limit $(OWN_SKEW_LIMIT) --threads $(OWN_THREADS) --out $(4)

flat-timing: $(OWN_NETLISTS)
	$(call own_flat,$(OWN_TOP_SPEF),$(OWN_CORNERS),$(OWN_MODES),$(OWN)/flat_timing) $(OWN_SKIP_SPEF)

# ============================================================================
# Each check fails once on a bad input
# ============================================================================

OWN_FAULTS := $(OWN)/faults

own-faults: $(OWN)/cells.v $(OWN_NETLISTS)
	mkdir -p $(OWN_FAULTS) $(CHECKS)
	awk -f $(CASES)/scan_shift/short_chain.awk $(OWN_PART_CHAINS) > $(OWN_FAULTS)/short_chain.txt
	awk -f $(CASES)/scan_shift/flip_polarity.awk $(OWN_PART_CHAINS) > $(OWN_FAULTS)/flip_polarity.txt
	awk -f $(CASES)/scan_shift/drop_chain.awk $(OWN_PART_CHAINS) > $(OWN_FAULTS)/drop_chain.txt
	awk -f $(CASES)/scan_shift/cut_chain.awk $(OWN_PART_NETLIST) > $(OWN_FAULTS)/cut_chain.v
	sed -f $(CASES)/four_state/undriven_pready.sed $(OWN_TOP_NETLIST) > $(OWN_FAULTS)/undriven_pready.v
	awk -f $(CASES)/flat_timing/drop_net.awk $(subst {corner},SS,$(OWN_TOP_SPEF)) > $(OWN_FAULTS)/drop_net_SS.spef
	# Each mutation must have changed its input
	for pair in $(OWN_PART_CHAINS):short_chain.txt $(OWN_PART_CHAINS):flip_polarity.txt \
	            $(OWN_PART_CHAINS):drop_chain.txt $(OWN_PART_NETLIST):cut_chain.v \
	            $(OWN_TOP_NETLIST):undriven_pready.v $(subst {corner},SS,$(OWN_TOP_SPEF)):drop_net_SS.spef; do \
	  ! cmp -s $${pair%%:*} $(OWN_FAULTS)/$${pair##*:} || { echo "mutation $${pair##*:} changed nothing"; exit 1; }; \
	done
	$(call expect_failure,scan_short_chain,^FAIL scan_in\[3\] .*; listed,\
	  $(call own_scan_part,$(OWN_PART_NETLIST),$(OWN_FAULTS)/short_chain.txt,$(OWN_FAULTS)/scan_short_chain))
	$(call expect_failure,scan_flip_polarity,^FAIL scan_in\[5\] .*; listed,\
	  $(call own_scan_part,$(OWN_PART_NETLIST),$(OWN_FAULTS)/flip_polarity.txt,$(OWN_FAULTS)/scan_flip_polarity))
	$(call expect_failure,scan_drop_chain,^FAIL scan_out\[7\] is in no listed chain,\
	  $(call own_scan_part,$(OWN_PART_NETLIST),$(OWN_FAULTS)/drop_chain.txt,$(OWN_FAULTS)/scan_drop_chain))
	$(call expect_failure,scan_cut_chain,^FAIL scan_in.*broken,\
	  $(call own_scan_part,$(OWN_FAULTS)/cut_chain.v,$(OWN_PART_CHAINS),$(OWN_FAULTS)/scan_cut_chain))
	$(call expect_failure,four_state_undriven,^FAIL control apb_pready,\
	  $(call own_four_top,$(OWN_FAULTS)/undriven_pready.v,$(OWN_FAULTS)/four_state_undriven))
	$(call expect_failure,flat_unknown_port,^FAIL func SS: Warning.*apb_pselect.*not found,\
	  $(call own_flat,$(OWN_TOP_SPEF),SS,func=$(CASES)/flat_timing/unknown_port.sdc,$(OWN_FAULTS)/flat_unknown_port) $(OWN_SKIP_SPEF))
	$(call expect_failure,flat_unlinked,^FAIL func SS: u_part0 holds no cells,\
	  $(call own_flat,$(OWN_TOP_SPEF),SS,$(OWN_FUNC_MODE),$(OWN_FAULTS)/flat_unlinked) $(OWN_SKIP_SPEF) --block-netlist $(OWN_TOP_NETLIST))
	$(call expect_failure,flat_missing_spef,^FAIL SS: SPEF .* is missing,\
	  $(call own_flat,$(OWN_FAULTS)/none/{corner}.spef,SS,$(OWN_MODES),$(OWN_FAULTS)/flat_missing_spef))
	$(call expect_failure,flat_dropped_net,^FAIL func SS: SPEF leaves nets unannotated,\
	  $(call own_flat,$(OWN_FAULTS)/drop_net_{corner}.spef,SS,$(OWN_FUNC_MODE),$(OWN_FAULTS)/flat_dropped_net))
	$(call expect_failure,flat_late_partition,^FAIL func SS: clock skew u_part2 ,\
	  $(call own_flat,$(OWN_TOP_SPEF),SS,func=$(CASES)/flat_timing/late_partition.sdc,$(OWN_FAULTS)/flat_late_partition) $(OWN_SKIP_SPEF))
	$(call expect_failure,flat_no_reference,^FAIL func SS: .*no at_mean_arrival reference,\
	  $(call own_flat,$(OWN_TOP_SPEF),SS,func=$(CASES)/flat_timing/no_reference.sdc,$(OWN_FAULTS)/flat_no_reference) $(OWN_SKIP_SPEF))
