# Project checks on the block databases

PIE_BUILD ?= build/pie
PIE_THREADS ?= 8

# Routed unless given, so that an earlier stage can be checked as well
PIE_CHECK_ODB ?= $(PIE_BUILD)/route/pie_final.odb
export PIE_BUILD PIE_THREADS PIE_CHECK_ODB

CHECK_DIR = $(PIE_BUILD)/checks
CHECK_OPENROAD = openroad -exit -no_init -threads $(PIE_THREADS)

.PHONY: check-gray check-clocks check-outline check-views

check-gray:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_OPENROAD) -log $(CHECK_DIR)/check_gray.log flow/check_gray.tcl

check-clocks:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_OPENROAD) -log $(CHECK_DIR)/check_clocks.log flow/check_clocks.tcl

check-outline:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_OPENROAD) -log $(CHECK_DIR)/check_outline.log flow/check_outline.tcl

# The hand-off views against the block, with the flat port timing that make views writes
check-views:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_OPENROAD) -log $(CHECK_DIR)/check_views.log flow/check_views.tcl
