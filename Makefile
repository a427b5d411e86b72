# Westport-PIE block build
#
# Each stage reruns when the content of its inputs changes: a stage depends on a
# digest file that is rewritten only when the digest of its inputs differs.

PIE_BUILD ?= build/pie
include flow/config.mk
export PIE_BUILD PIE_THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD := openroad -exit -no_init -threads $(PIE_THREADS)
PYTHON ?= python3

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/pie_func.sdc constraints/pie_scan.sdc $(wildcard constraints/pie_crossings.sdc)
FLOW_COMMON := flow/settings.tcl flow/config.mk $(wildcard flow/common.tcl)

SYNTH := $(PIE_BUILD)/synth/pie_synth.v
FLOORPLAN := $(PIE_BUILD)/floorplan/pie_floorplan.odb
GLOBAL := $(PIE_BUILD)/place/pie_global.odb
PLACE := $(PIE_BUILD)/place/pie_place.odb
TREE := $(PIE_BUILD)/cts/pie_tree.odb
RESTITCH := $(PIE_BUILD)/cts/pie_restitch.odb
REPAIR := $(PIE_BUILD)/cts/pie_repair.odb
CTS := $(PIE_BUILD)/cts/pie_cts.odb
GRT := $(PIE_BUILD)/grt/pie_grt.odb
ROUTED := $(PIE_BUILD)/route/pie_routed.odb
ECO := $(PIE_BUILD)/route/pie_eco.odb
CLOSE := $(PIE_BUILD)/route/pie_close.odb
ROUTE := $(PIE_BUILD)/route/pie_final.odb
GDS := $(PIE_BUILD)/final/pie.gds
FINAL := $(PIE_BUILD)/final/timing.rpt
VIEWS := $(PIE_BUILD)/views/pie_slow.lib $(PIE_BUILD)/views/pie_typical.lib $(PIE_BUILD)/views/pie_fast.lib

# Each stage's wall time and peak memory go into a table in the build folder
STAGE_TIMES := $(PIE_BUILD)/stage_times.csv
STAGE := flow/stage_time.sh $(STAGE_TIMES)

.PHONY: all clock-image eco eco-trial bad-input-eco-close bad-input-eco-slew bad-input-clock-split model bench bank-counts bad-input-bank-counts bank-stall bad-input-bank-stall equiv-release bad-input-equiv-release synth floorplan global place cts cts-report grt grt-report route gds final views views-commit integration-doc \
  check-floorplan ir early signoff ci clean FORCE
all: gds views

# digest of a stage's inputs
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis reads only the top and the file list of design.json (flow/synth.tcl), so only
# those enter its digest; the bench's runs and the rest are sign-off's.
$(PIE_BUILD)/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); print(json.dumps({key: d[key] for key in ("top", "files")}, sort_keys=True))' > $(@D)/design_keys.json
	$(call digest,$(RTL) flow/synth.tcl flow/settings.tcl flow/config.mk $(@D)/design_keys.json)

$(SYNTH): $(PIE_BUILD)/synth/inputs.sha
	$(STAGE) synth env TMPDIR=/tmp yosys -q -l $(PIE_BUILD)/synth/synth.log -c flow/synth.tcl

$(PIE_BUILD)/floorplan/inputs.sha: FORCE
	$(call digest,flow/floorplan.tcl flow/pdn.tcl $(SDC) $(FLOW_COMMON))

$(FLOORPLAN): $(SYNTH) $(PIE_BUILD)/floorplan/inputs.sha
	$(STAGE) floorplan $(OPENROAD) -log $(PIE_BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(PIE_BUILD)/place/inputs.sha: FORCE
	$(call digest,flow/place.tcl flow/scan.tcl $(SDC) $(FLOW_COMMON))

# The placement stage checks the constraints, macros and supplies before global
# placement, writes the global database, then stitches scan, repairs and legalizes.
$(PLACE): $(FLOORPLAN) $(PIE_BUILD)/place/inputs.sha
	$(STAGE) place $(OPENROAD) -log $(PIE_BUILD)/place/place.log flow/place.tcl

$(GLOBAL): $(PLACE)

$(PIE_BUILD)/cts/inputs.sha: FORCE
	$(call digest,flow/cts.tcl flow/clock_balance.tcl flow/geometry.tcl $(SDC) $(FLOW_COMMON))

# Clock trees, with the SRAM clock pins on leaf nets, and their balance
$(TREE): $(PLACE) $(PIE_BUILD)/cts/inputs.sha
	$(STAGE) tree $(OPENROAD) -log $(PIE_BUILD)/cts/cts.log flow/cts.tcl

$(PIE_BUILD)/cts/repair_inputs.sha: FORCE
	$(call digest,flow/cts_repair.tcl $(SDC) $(FLOW_COMMON))

$(PIE_BUILD)/cts/restitch_inputs.sha: FORCE
	$(call digest,flow/scan_restitch.tcl flow/scan.tcl flow/clock_balance.tcl $(SDC) $(FLOW_COMMON))

# Scan chains stitched again by falling clock latency
$(RESTITCH): $(TREE) $(PIE_BUILD)/cts/restitch_inputs.sha
	$(STAGE) restitch $(OPENROAD) -log $(PIE_BUILD)/cts/scan_restitch.log flow/scan_restitch.tcl

# Port buffers, tie cells, and repair at SS and FF after the tree
$(REPAIR): $(RESTITCH) $(PIE_BUILD)/cts/repair_inputs.sha
	$(STAGE) tree_repair $(OPENROAD) -log $(PIE_BUILD)/cts/cts_repair.log flow/cts_repair.tcl

$(PIE_BUILD)/cts/scan_hold_inputs.sha: FORCE
	$(call digest,flow/scan_hold.tcl $(SDC) $(FLOW_COMMON))

# Hold repair under the scan constraints
$(CTS): $(REPAIR) $(PIE_BUILD)/cts/scan_hold_inputs.sha
	$(STAGE) scan_hold $(OPENROAD) -log $(PIE_BUILD)/cts/scan_hold.log flow/scan_hold.tcl

# Timing of the repaired tree at SS and FF
cts-report: $(CTS)
	$(OPENROAD) -log $(PIE_BUILD)/cts/cts_report.log flow/cts_report.tcl

$(PIE_BUILD)/grt/inputs.sha: FORCE
	$(call digest,flow/global_route.tcl $(SDC) $(FLOW_COMMON))

# Global route and repair; the stage fails on overflow
$(GRT): $(CTS) $(PIE_BUILD)/grt/inputs.sha
	$(STAGE) global_route $(OPENROAD) -log $(PIE_BUILD)/grt/grt.log flow/global_route.tcl

# Timing on the global route at SS and FF
grt-report: $(GRT)
	$(OPENROAD) -log $(PIE_BUILD)/grt/grt_report.log flow/grt_report.tcl

$(PIE_BUILD)/route/inputs.sha: FORCE
	$(call digest,flow/detail_route.tcl $(FLOW_COMMON))

# Detailed route, saved before the fill
$(ROUTED): $(GRT) $(PIE_BUILD)/route/inputs.sha
	$(STAGE) detail_route $(OPENROAD) -log $(PIE_BUILD)/route/route.log flow/detail_route.tcl

# PIE_ECO chooses the fill stage's input: the closing ECO's database (yes, the default) or
# the routed one (no). Release 1.0 was built with no, since the ECO's route of run eco-8
# had not ended after an hour; from the eleventh pass the ECO routes the whole block again.
PIE_ECO ?= yes
ifeq ($(PIE_ECO),yes)
FILL_INPUT := $(CLOSE)
else
FILL_INPUT := $(ROUTED)
endif
export PIE_ECO

$(PIE_BUILD)/route/fill_inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/fill.tcl flow/layout_image.py $(FLOW_COMMON); echo "eco=$(PIE_ECO)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(PIE_BUILD)/route/eco_inputs.sha: FORCE
	$(call digest,flow/eco.tcl flow/geometry.tcl flow/clock_split.tcl flow/clock_balance.tcl $(SDC) $(FLOW_COMMON))

# Timing and slew repair on the extracted routed database, in three sessions (scan-mode
# hold; the functional repair, which first splits the clock leaf nets that a session at TT
# alone picks between the two, flow/clock_split.tcl, and ends with a detailed route of the
# whole block from its guides; the slew on the extraction of that route). The functional
# session took 40 minutes and 33.3 GB at 14 threads (eco-15), so nothing large may run
# beside it.
$(ECO): $(ROUTED) $(PIE_BUILD)/route/eco_inputs.sha
	@mkdir -p $(PIE_BUILD)/eco
	$(STAGE) eco_scan env PIE_ECO_PHASE=scan $(OPENROAD) -log $(PIE_BUILD)/eco/eco_scan.log flow/eco.tcl
	$(STAGE) clock_split env PIE_CLOCK_SPLIT_PHASE=pick $(OPENROAD) -log $(PIE_BUILD)/eco/clock_split.log flow/clock_split.tcl
	$(STAGE) eco_func env PIE_ECO_PHASE=func $(OPENROAD) -log $(PIE_BUILD)/eco/eco.log flow/eco.tcl
	$(STAGE) eco_slew env PIE_ECO_PHASE=slew $(OPENROAD) -log $(PIE_BUILD)/eco/eco_slew.log flow/eco.tcl

$(PIE_BUILD)/route/close_inputs.sha: FORCE
	$(call digest,flow/eco_close.tcl $(SDC) $(FLOW_COMMON))

# The closing ECO on the ECO's database, in two sessions: threshold-voltage swaps for
# setup picked on its extraction, then made on the database as routed (flow/eco_close.tcl)
$(CLOSE): $(ECO) $(PIE_BUILD)/route/close_inputs.sha
	@mkdir -p $(PIE_BUILD)/eco_close
	$(STAGE) close_pick env PIE_CLOSE_PHASE=pick $(OPENROAD) -log $(PIE_BUILD)/eco_close/pick.log flow/eco_close.tcl
	$(STAGE) close_apply env PIE_CLOSE_PHASE=apply $(OPENROAD) -log $(PIE_BUILD)/eco_close/apply.log flow/eco_close.tcl

# The closing ECO's apply session on a swap list whose twin has another outline
# (tests/cases/eco_close_bad_swaps.txt), which it must refuse. It reads the ECO's
# database, so it is not part of make ci.
CLOSE_BAD := $(PIE_BUILD)/bad_inputs/eco_close
bad-input-eco-close: $(ECO)
	@rm -rf $(CLOSE_BAD) && mkdir -p $(CLOSE_BAD)/route $(CLOSE_BAD)/eco_close
	@ln -s $(abspath $(ECO)) $(CLOSE_BAD)/route/pie_eco.odb
	@cp tests/cases/eco_close_bad_swaps.txt $(CLOSE_BAD)/eco_close/swaps.txt
	@if PIE_BUILD=$(CLOSE_BAD) PIE_CLOSE_PHASE=apply $(OPENROAD) flow/eco_close.tcl > $(CLOSE_BAD)/apply.log 2>&1; then \
	  echo "FAIL: the closing ECO took a swap to another outline"; exit 1; fi
	@grep -q "^FAIL: AND2x4_ASAP7_75t_SL differs from AND2x2_ASAP7_75t_L in its outline or pins" $(CLOSE_BAD)/apply.log \
	  || { echo "FAIL: the closing ECO stopped for another reason, see $(CLOSE_BAD)/apply.log"; exit 1; }
	@test ! -e $(CLOSE_BAD)/route/pie_close.odb || { echo "FAIL: a database was written"; exit 1; }
	@echo "PASS: the closing ECO refuses a swap to another outline"

# The clock split's apply on a list with a pin that is not a load of the net it names
# (tests/cases/clock_split_bad.txt), which it must refuse. It reads the routed database,
# so it is not part of make ci.
SPLIT_BAD := $(PIE_BUILD)/bad_inputs/clock_split
bad-input-clock-split: $(ROUTED)
	@rm -rf $(SPLIT_BAD) && mkdir -p $(SPLIT_BAD)/route
	@ln -s $(abspath $(ROUTED)) $(SPLIT_BAD)/route/pie_routed.odb
	@if PIE_BUILD=$(SPLIT_BAD) $(OPENROAD) tests/cases/clock_split_bad.tcl > $(SPLIT_BAD)/apply.log 2>&1; then \
	  echo "FAIL: the clock split took a pin of another net"; exit 1; fi
	@grep -q "^FAIL: clock split list: .*u_regs.record_count.*_reg/CLK is not a load of " $(SPLIT_BAD)/apply.log \
	  || { echo "FAIL: the clock split stopped for another reason, see $(SPLIT_BAD)/apply.log"; exit 1; }
	@! grep -q "^applied" $(SPLIT_BAD)/apply.log || { echo "FAIL: the list was applied"; exit 1; }
	@echo "PASS: the clock split refuses a pin that is not a load of the net"

# The ECO's slew session on its functional database with one net's driver weakened
# (tests/cases/eco_slew_bad.tcl) and no repair: its judge must fail on the extraction.
# It reads the ECO's database, so it is not part of make ci.
SLEW_BAD := $(PIE_BUILD)/bad_inputs/eco_slew
bad-input-eco-slew: $(ECO)
	@rm -rf $(SLEW_BAD) && mkdir -p $(SLEW_BAD)/eco $(SLEW_BAD)/route
	@ln -s $(abspath $(PIE_BUILD)/eco/pie_eco_func.odb) $(SLEW_BAD)/eco/pie_eco_func.odb
	@if PIE_BUILD=$(SLEW_BAD) PIE_ECO_PHASE=slew PIE_ECO_SLEW_CASE=tests/cases/eco_slew_bad.tcl \
	    $(OPENROAD) flow/eco.tcl > $(SLEW_BAD)/slew.log 2>&1; then \
	  echo "FAIL: the ECO's slew judge passed a weakened net"; exit 1; fi
	@grep -q "^FAIL: [0-9]* cell pins over 320.0 ps on the extraction of the ECO's route" $(SLEW_BAD)/slew.log \
	  || { echo "FAIL: the ECO's slew session stopped for another reason, see $(SLEW_BAD)/slew.log"; exit 1; }
	@test ! -e $(SLEW_BAD)/route/pie_eco.odb || { echo "FAIL: a database was written"; exit 1; }
	@echo "PASS: the ECO's slew judge fails on a net over the limit"

# Fill, the final database, its DEF and picture
$(ROUTE): $(FILL_INPUT) $(PIE_BUILD)/route/fill_inputs.sha
	$(STAGE) fill $(OPENROAD) -log $(PIE_BUILD)/route/fill.log flow/fill.tcl

$(PIE_BUILD)/final/inputs.sha: FORCE
	$(call digest,flow/gds.py flow/final_report.tcl flow/setup_causes.py $(FLOW_COMMON))

$(GDS): $(ROUTE) $(PIE_BUILD)/final/inputs.sha
	$(STAGE) gds $(PYTHON_EXE) flow/gds.py $(PIE_BUILD)/route/pie_final.def $@ \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef -- \
	  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
	  | tee $(PIE_BUILD)/final/gds.log

# Extracted timing at SS and FF
$(FINAL): $(ROUTE) $(PIE_BUILD)/final/inputs.sha
	$(STAGE) final_report $(OPENROAD) -log $(PIE_BUILD)/final/final.log flow/final_report.tcl
	$(PYTHON) flow/setup_causes.py $(PIE_BUILD)/final/paths_setup_clock_slow.rpt \
	  > $(PIE_BUILD)/final/setup_causes.rpt

# Hand-off views: timing models, one session a corner, then LEF, netlists, SDC, SPEF,
# DEF and GDS from the slow session. The three sessions share no file, so make -j3 runs
# them side by side; each holds the extracted block (3.2 GB at 4 threads, run views-1).
$(PIE_BUILD)/views/inputs.sha: FORCE
	$(call digest,flow/views.tcl $(SDC) $(FLOW_COMMON))

$(PIE_BUILD)/views/pie_slow.lib: $(GDS) $(FINAL) $(PIE_BUILD)/views/inputs.sha
	$(STAGE) views_slow env PIE_VIEW_CORNER=slow $(OPENROAD) -log $(PIE_BUILD)/views/views_slow.log flow/views.tcl

$(PIE_BUILD)/views/pie_typical.lib: $(GDS) $(FINAL) $(PIE_BUILD)/views/inputs.sha
	$(STAGE) views_typical env PIE_VIEW_CORNER=typical $(OPENROAD) -log $(PIE_BUILD)/views/views_typical.log flow/views.tcl

$(PIE_BUILD)/views/pie_fast.lib: $(GDS) $(FINAL) $(PIE_BUILD)/views/inputs.sha
	$(STAGE) views_fast env PIE_VIEW_CORNER=fast $(OPENROAD) -log $(PIE_BUILD)/views/views_fast.log flow/views.tcl

views: $(VIEWS)

# The abstract and the timing models are committed under views/, and sign-off checks
# that they equal the ones just built
views-commit: $(VIEWS)
	@mkdir -p views
	cp $(PIE_BUILD)/views/pie.lef $(VIEWS) views/

# Tables of doc/integration.rst from the own checks' reports, each named by the run
# that made it
INTEGRATION_RUNS ?= clocks=check-clocks-21 gray=check-gray-17 views=check-views-13 scan=cts-23 lef=views-16
integration-doc:
	$(PYTHON) flow/integration_tables.py --build $(PIE_BUILD) $(addprefix --run ,$(INTEGRATION_RUNS))

# The ECO's repair alone, on the routed database, without its detailed route: the new
# nets read only their placement estimate, so its figures are not the routed block's
eco-trial: $(ROUTED)
	@mkdir -p $(PIE_BUILD)/eco_trial
	PIE_ECO_REPAIR_ONLY=1 PIE_ECO_PHASE=scan $(OPENROAD) -log $(PIE_BUILD)/eco_trial/eco_scan.log flow/eco.tcl
	PIE_ECO_REPAIR_ONLY=1 PIE_ECO_PHASE=func $(OPENROAD) -log $(PIE_BUILD)/eco_trial/eco.log flow/eco.tcl

cts: $(CTS)
grt: $(GRT)
eco: $(ECO)
route: $(ROUTE)
gds: $(GDS)
final: $(FINAL)
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
global: $(GLOBAL)
place: $(PLACE)

check-floorplan: $(PLACE)
	$(OPENROAD) -log $(PIE_BUILD)/place/check_floorplan.log flow/check_floorplan.tcl

# Static drop on the routed block, fed from the bump model
ir: $(ROUTE)
	@mkdir -p $(PIE_BUILD)/ir
	$(OPENROAD) -log $(PIE_BUILD)/ir/ir_drop.log flow/ir_drop.tcl

early: $(PLACE)
	signoff run signoff/pie.toml --early $(PLACE) --out $(PIE_BUILD)/signoff_early

model:
	$(PYTHON) model/check_model.py --banks 10 --queue-depth 12

# The workload run of the RTL at 9 to 12 banks: the legal 10 to 12, and nine, which passes this
# short run though longer runs make it late (specification, Bank count and queue depth); seven
# banks must give late descriptors
bank-counts:
	model/bank_counts.sh $(PIE_BUILD)/bank_counts 9 10 11 12

bad-input-bank-counts:
	@if model/bank_counts.sh $(PIE_BUILD)/bank_counts_bad 7 > $(PIE_BUILD)/bank_counts_bad.log 2>&1; then \
	  echo "FAIL: the workload run at seven banks passed"; exit 1; \
	else \
	  grep -q "^N=7 joined .* bench FAIL" $(PIE_BUILD)/bank_counts_bad.log || \
	    { cat $(PIE_BUILD)/bank_counts_bad.log; echo "FAIL: the run at seven banks stopped without its verdict"; exit 1; }; \
	  echo "bad input caught: seven banks give late descriptors"; \
	fi

# Sign-off's function checks on the RTL and the bench, with coverage and mutants
bench:
	signoff run signoff/pie.toml --only lock,design,bench,coverage,mutants --out $(PIE_BUILD)/signoff_bench

# Own checks on the routed block
include flow/sim.mk
include flow/checks.mk
include flow/bad_inputs.mk
OWN_CHECKS := check-floorplan check-outline check-clocks check-gray check-views ir scan-sim-route reset-sim
scan-sim: $(PLACE)
scan-sim-route: $(ROUTE)
reset-sim: $(SYNTH)

# Everything from a clean checkout to the whole sign-off run in both modes. The sign-off
# run starts once the views are built, and the own checks run beside it at 4 threads
# each; every own check runs even when an earlier one fails, and the target fails if any
# of them or the sign-off run did. The sign-off run's output is printed when it ends and
# kept in build/pie/signoff.out. SIGNOFF_FLAGS passes --record or --release to it. Each
# stage's wall time and peak memory are in build/pie/stage_times.csv.
SIGNOFF_JOBS ?= 11
SIGNOFF_FLAGS ?=
signoff: $(GDS) $(FINAL) $(VIEWS)
	@status=0; \
	PIE_THREADS=$(SIGNOFF_JOBS) $(STAGE) signoff signoff run signoff/pie.toml --out $(PIE_BUILD)/signoff -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) > $(PIE_BUILD)/signoff.out 2>&1 & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	  PIE_THREADS=4 $(STAGE) own_$$check $(MAKE) --no-print-directory $$check PIE_THREADS=4 \
	    || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	wait $$signoff_pid || status=1; \
	cat $(PIE_BUILD)/signoff.out; \
	exit $$status

# The release unit's compares without the sums, against the frozen RTL; and the same
# proof on a copy with the zero test left out, which must fail
equiv-release:
	OUT=$(PIE_BUILD)/equiv tests/equiv/release_sum.sh

bad-input-equiv-release:
	@if OUT=$(PIE_BUILD)/equiv_bad BAD=1 tests/equiv/release_sum.sh > /dev/null 2>&1; then \
	  echo "FAIL: the equivalence run passed on a release unit without its zero test"; exit 1; \
	else \
	  grep -q "unproven \$$equiv cells" $(PIE_BUILD)/equiv_bad/release_sum.log || \
	    { echo "FAIL: the equivalence run on the bad input stopped without its verdict"; exit 1; }; \
	  echo "bad input caught: without the zero test, equivalences stay unproven"; \
	fi

# One join bank through a stream stall of 16,000,000 cycles with idle taps, in which a
# waiting sighting must still find its entry, and through 2^24 cycles of saturation after a
# long wait, which must run out an entry that no sweep reaches. The bad inputs force the
# hold-back of the age steps off, on for good, and the age steps off; each must fail.
BANK_STALL := $(PIE_BUILD)/bank_stall
BANK_STALL_BINARY := $(BANK_STALL)/obj/Vpie_bank_stall_tb
BANK_STALL_SOURCES := tests/bank/pie_bank_stall_tb.sv rtl/pie_join_bank.sv rtl/pie_join_compare.sv \
  rtl/pie_clock_gate.sv rtl/pie_sram_1p_256x128.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv
BANK_STALL_BAD := stall_hold_back_off age_held_stuck age_steps_off

$(BANK_STALL_BINARY): $(BANK_STALL_SOURCES)
	@mkdir -p $(BANK_STALL)
	verilator --binary --timing -Wno-fatal -j $(PIE_THREADS) --Mdir $(BANK_STALL)/obj --top-module pie_bank_stall_tb \
	  $(BANK_STALL_SOURCES) > $(BANK_STALL)/build.log 2>&1 || { tail -20 $(BANK_STALL)/build.log; exit 1; }

bank-stall: $(BANK_STALL_BINARY)
	@for test in stall age; do \
	  timeout 600 $< +test=$$test > $(BANK_STALL)/$$test.log 2>&1 || { tail -20 $(BANK_STALL)/$$test.log; exit 1; }; \
	  grep -v "^- " $(BANK_STALL)/$$test.log | tail -2; \
	  grep -q "^BANK STALL PASS" $(BANK_STALL)/$$test.log || { echo "FAIL: the bank $$test run gave no pass"; exit 1; }; \
	done

bad-input-bank-stall: $(BANK_STALL_BINARY)
	@for bad in $(BANK_STALL_BAD); do \
	  test=$${bad%%_*}; force=$${bad#*_}; \
	  timeout 600 $< +test=$$test +$$force > $(BANK_STALL)/bad_$$bad.log 2>&1 || { tail -20 $(BANK_STALL)/bad_$$bad.log; exit 1; }; \
	  if grep -q "^BANK STALL PASS" $(BANK_STALL)/bad_$$bad.log; then \
	    echo "FAIL: the bank $$test run passed with $$force"; exit 1; \
	  fi; \
	  grep -q "^BANK STALL FAIL" $(BANK_STALL)/bad_$$bad.log || \
	    { tail -20 $(BANK_STALL)/bad_$$bad.log; echo "FAIL: the bank $$test run with $$force stopped without its verdict"; exit 1; }; \
	  echo "bad input caught: the bank $$test run fails with $$force"; \
	done

ci: bench bank-counts bad-input-bank-counts bank-stall bad-input-bank-stall global early check-floorplan scan-sim reset-sim equiv-release bad-input-equiv-release
	$(MAKE) --no-print-directory check-outline PIE_CHECK_ODB=$(PLACE)
	$(MAKE) --no-print-directory bad-input-outline bad-input-floorplan

clean:
	rm -rf $(PIE_BUILD)

# Picture of the routed block's clock cells (runs/clock_tree.png)
clock-image: $(ROUTE)
	$(OPENROAD) -log $(PIE_BUILD)/route/clock_image.log flow/clock_image.tcl
	$(PYTHON_EXE) flow/clock_image.py $(PIE_BUILD)/route/clock_cells.csv $(PIE_BUILD)/route/clock_tree.png
