# ============================================================================
# pins.mk
# Pin-order files of the routed top and their checks
# ============================================================================

# PIN_RUN names the run that PIN_ODB comes from, and changes with it.
PIN_RUN       ?= T16
PIN_ODB       ?= $(BUILD)/vrs_resolver/final.odb
PIN_EDGES     := scripts/pin_edges.txt
PIN_REFERENCE := doc/pins
PIN_FILES     := vrs_resolver.north.pins vrs_resolver.south.pins vrs_resolver.west.pins
PINS          := $(CHECKS)/pins
PIN_FAULTS    := $(PINS)/faults

.PHONY: pin-orders pin-orders-check pin-orders-faults

# $(call pin_orders,ODB,EDGES,OUT)
pin_orders = mkdir -p $(3) && RUN=$(PIN_RUN) ODB=$(1) EDGES=$(2) OUT=$(3) $(CHECK_TCL) scripts/pin_orders.tcl

# $(call pin_compare,REFERENCE,OUT)
pin_compare = status=0; \
  for file in $(PIN_FILES); do \
    diff -u $(1)/$$file $(2)/$$file || { echo "FAIL $$file differs from $(1)"; status=1; }; \
  done; \
  if [ $$status -eq 0 ]; then echo "PASS pin files match $(1)"; fi; \
  exit $$status

# ============================================================================
# Files and comparison
# ============================================================================

# The files reach doc/pins only once the script has passed on them.
pin-orders:
	$(call pin_orders,$(PIN_ODB),$(PIN_EDGES),$(PINS)/written)
	mkdir -p $(PIN_REFERENCE)
	cp $(addprefix $(PINS)/written/,$(PIN_FILES)) $(PIN_REFERENCE)/

pin-orders-check:
	$(call pin_orders,$(PIN_ODB),$(PIN_EDGES),$(PINS)/check)
	$(call pin_compare,$(PIN_REFERENCE),$(PINS)/check)

# ============================================================================
# Each check fails once on a bad input
# ============================================================================

PIN_CASES       := $(CASES)/pin_orders
PIN_RULE_FAULTS := rel_north rop_swapped no_scan west_m6

pin-orders-faults:
	mkdir -p $(PIN_FAULTS) $(CHECKS)
	for fault in $(PIN_RULE_FAULTS); do \
	  sed -f $(PIN_CASES)/$$fault.sed $(PIN_EDGES) > $(PIN_FAULTS)/$$fault.txt; \
	done
	ODB=$(PIN_ODB) OUT=$(PIN_FAULTS)/rel_valid_east.odb $(CHECK_TCL) $(PIN_CASES)/rel_valid_east.tcl \
	  > $(PIN_FAULTS)/rel_valid_east.log 2>&1
	mkdir -p $(PIN_FAULTS)/moved_pin
	awk -f $(PIN_CASES)/moved_pin.awk $(PIN_REFERENCE)/vrs_resolver.south.pins \
	  > $(PIN_FAULTS)/moved_pin/vrs_resolver.south.pins
	cp $(PIN_REFERENCE)/vrs_resolver.north.pins $(PIN_REFERENCE)/vrs_resolver.west.pins $(PIN_FAULTS)/moved_pin/
	# Each mutation must have changed its input
	for fault in $(PIN_RULE_FAULTS); do \
	  ! cmp -s $(PIN_EDGES) $(PIN_FAULTS)/$$fault.txt || { echo "mutation $$fault changed nothing"; exit 1; }; \
	done
	! cmp -s $(PIN_REFERENCE)/vrs_resolver.south.pins $(PIN_FAULTS)/moved_pin/vrs_resolver.south.pins \
	  || { echo "mutation moved_pin changed nothing"; exit 1; }
	$(call expect_failure,pins_rel_north,^FAIL edge *rel_valid .* on the west edge. expected north,\
	  $(call pin_orders,$(PIN_ODB),$(PIN_FAULTS)/rel_north.txt,$(PIN_FAULTS)/rel_north))
	$(call expect_failure,pins_rop_swapped,^FAIL order *rop1_.* lies after rop0_,\
	  $(call pin_orders,$(PIN_ODB),$(PIN_FAULTS)/rop_swapped.txt,$(PIN_FAULTS)/rop_swapped))
	$(call expect_failure,pins_no_scan,^FAIL rule *scan_in\[0\] matches no row,\
	  $(call pin_orders,$(PIN_ODB),$(PIN_FAULTS)/no_scan.txt,$(PIN_FAULTS)/no_scan))
	$(call expect_failure,pins_west_m6,^FAIL layer *quad_.* is on M4,\
	  $(call pin_orders,$(PIN_ODB),$(PIN_FAULTS)/west_m6.txt,$(PIN_FAULTS)/west_m6))
	$(call expect_failure,pins_rel_valid_east,^FAIL edge *rel_valid .* on the east edge,\
	  $(call pin_orders,$(PIN_FAULTS)/rel_valid_east.odb,$(PIN_EDGES),$(PIN_FAULTS)/rel_valid_east))
	$(call expect_failure,pins_moved_pin,^FAIL vrs_resolver.south.pins differs,\
	  $(call pin_orders,$(PIN_ODB),$(PIN_EDGES),$(PIN_FAULTS)/current) && ( $(call pin_compare,$(PIN_FAULTS)/moved_pin,$(PIN_FAULTS)/current) ))
	rm -f $(PIN_FAULTS)/rel_valid_east.odb
