# Own checks run on databases with one known fault each

PIE_BUILD ?= build/pie
PIE_BAD_DIR ?= $(PIE_BUILD)/bad_inputs
BAD_THREADS ?= 4
BAD_CASES := outline floorplan clocks gray ir views
BAD_MUTATORS ?= tests/cases/bad_inputs

# Good databases, only read
BAD_PLACE ?= $(PIE_BUILD)/place/pie_place.odb
BAD_TREE ?= $(PIE_BUILD)/cts/pie_tree.odb
BAD_ROUTE ?= $(PIE_BUILD)/route/pie_final.odb

# The checks write parasitics and reports under PIE_BUILD, so they run on a scratch
# build that holds only a link to the floorplan.
BAD_SCRATCH = $(PIE_BAD_DIR)/build
BAD_OPENROAD = PIE_BUILD=$(BAD_SCRATCH) PIE_THREADS=$(BAD_THREADS) PIE_BAD_DIR=$(PIE_BAD_DIR) \
  openroad -exit -no_init -threads $(BAD_THREADS)

# Line each check must print for its fault, then its closing line
BAD_FAULT_outline := SLVT cells are [0-9.]+% of the standard cells, over 28%
BAD_CLOSE_outline := ^FAIL: [0-9]+ outline faults
BAD_FAULT_floorplan := macro tap_slice\\?\[1\\?\]\.u_buffer\.low_memory\.memory faces [0-9.]+ um of channel on its west pin edge, below 15 um
BAD_CLOSE_floorplan := ^FAIL: [0-9]+ floorplan rules broken
BAD_FAULT_clocks := tap1_clk at slow: skew [0-9.]+ ps, from .* to tap_slice\\?\[1\\?\]\.u_ingress\.icrc\\?\[5\\?\]_reg/CLK, over 80 ps
BAD_CLOSE_clocks := ^FAIL: [0-9]+ clock tree faults
BAD_FAULT_gray := tap 1 write_pointer at slow: arrival spread [0-9.]+ ps over 400 ps
BAD_CLOSE_gray := ^FAIL: [0-9]+ Gray bus faults
BAD_FAULT_ir := VDD +worst static drop [0-9.]+ mV, [0-9.]+% of 0\.70 V \(limit 3\.0%\), over the limit
BAD_CLOSE_ir := ^FAIL: static IR drop over 3\.0% of the supply
BAD_FAULT_views := ^  fast: \S+ (setup|hold|late) model .* over the 1\.0 ps bound|^  pin tap1_desc_valid: abstract
BAD_CLOSE_views := ^FAIL: [0-9]+ view faults

.PHONY: check-bad-inputs $(addprefix bad-input-,$(BAD_CASES))

# Every case runs even when an earlier one fails
check-bad-inputs:
	@status=0; \
	for case in $(BAD_CASES); do \
	  $(MAKE) --no-print-directory bad-input-$$case || { echo "BAD INPUT FAIL: $$case"; status=1; }; \
	done; \
	exit $$status

# Fault, then check. Arguments: case, good database, check script, variable for the checked database.
# A check that passes, stops on another error or crashes fails the case.
define bad_input
	@mkdir -p $(PIE_BAD_DIR) $(BAD_SCRATCH)
	@rm -f $(PIE_BAD_DIR)/$(1).odb $(PIE_BAD_DIR)/$(1)_mutate.log $(PIE_BAD_DIR)/$(1)_check.log
	@test -f $(2) || { echo "FAIL: bad input $(1), no database $(2)"; exit 1; }
	PIE_BAD_SOURCE=$(2) $(BAD_OPENROAD) $(BAD_MUTATORS)/$(1).tcl > $(PIE_BAD_DIR)/$(1)_mutate.log 2>&1 \
	  || { tail -5 $(PIE_BAD_DIR)/$(1)_mutate.log; echo "FAIL: bad input $(1), no fault made"; exit 1; }
	@test -f $(PIE_BAD_DIR)/$(1).odb || { echo "FAIL: bad input $(1), no database written"; exit 1; }
	@if $(4)=$(PIE_BAD_DIR)/$(1).odb $(BAD_OPENROAD) $(3) > $(PIE_BAD_DIR)/$(1)_check.log 2>&1; then \
	  echo "FAIL: bad input $(1), $(3) passed on $(PIE_BAD_DIR)/$(1).odb"; exit 1; fi
	@grep -E -- '$(BAD_FAULT_$(1))' $(PIE_BAD_DIR)/$(1)_check.log \
	  && grep -E -q -- '$(BAD_CLOSE_$(1))' $(PIE_BAD_DIR)/$(1)_check.log \
	  || { tail -5 $(PIE_BAD_DIR)/$(1)_check.log; echo "FAIL: bad input $(1), $(3) did not report the fault"; exit 1; }
	@echo "PASS: bad input $(1), $(3) reports the fault"
endef

bad-input-outline:
	@mkdir -p $(BAD_SCRATCH)/floorplan
	@ln -sfn $(abspath $(PIE_BUILD)/floorplan/pie_floorplan.odb) $(BAD_SCRATCH)/floorplan/pie_floorplan.odb
	$(call bad_input,outline,$(BAD_PLACE),flow/check_outline.tcl,PIE_CHECK_ODB)

bad-input-floorplan:
	$(call bad_input,floorplan,$(BAD_PLACE),flow/check_floorplan.tcl,PIE_CHECK_DB)

bad-input-clocks:
	$(call bad_input,clocks,$(BAD_TREE),flow/check_clocks.tcl,PIE_CHECK_ODB)

bad-input-gray:
	$(call bad_input,gray,$(BAD_TREE),flow/check_gray.tcl,PIE_CHECK_ODB)

bad-input-ir:
	$(call bad_input,ir,$(BAD_ROUTE),flow/ir_drop.tcl,PIE_IR_ODB)

# The views case reads the good database and flat port timing through links, and checks
# a copy of the views with the fast model and one pin spoiled
bad-input-views:
	@mkdir -p $(PIE_BAD_DIR) $(BAD_SCRATCH)/route $(BAD_SCRATCH)/views
	@rm -f $(PIE_BAD_DIR)/views_mutate.log $(PIE_BAD_DIR)/views_check.log
	@ln -sfn $(abspath $(BAD_ROUTE)) $(BAD_SCRATCH)/route/pie_final.odb
	@for corner in slow typical fast; do \
	  ln -sfn $(abspath $(PIE_BUILD)/views/flat_ports_$$corner.rpt) $(BAD_SCRATCH)/views/flat_ports_$$corner.rpt; \
	done
	PIE_BAD_SOURCE=$(PIE_BUILD)/views $(BAD_OPENROAD) $(BAD_MUTATORS)/views.tcl > $(PIE_BAD_DIR)/views_mutate.log 2>&1 \
	  || { tail -5 $(PIE_BAD_DIR)/views_mutate.log; echo "FAIL: bad input views, no fault made"; exit 1; }
	@if PIE_CHECK_VIEWS=$(PIE_BAD_DIR)/views $(BAD_OPENROAD) flow/check_views.tcl > $(PIE_BAD_DIR)/views_check.log 2>&1; then \
	  echo "FAIL: bad input views, flow/check_views.tcl passed on $(PIE_BAD_DIR)/views"; exit 1; fi
	@grep -E -m 5 -- '$(BAD_FAULT_views)' $(PIE_BAD_DIR)/views_check.log \
	  && grep -E -q -- '$(BAD_CLOSE_views)' $(PIE_BAD_DIR)/views_check.log \
	  || { tail -5 $(PIE_BAD_DIR)/views_check.log; echo "FAIL: bad input views, flow/check_views.tcl did not report the fault"; exit 1; }
	@echo "PASS: bad input views, flow/check_views.tcl reports the fault"
