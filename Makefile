SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

BUILD := $(CURDIR)/build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: help
help:
	@echo "Flow:   make synth-LEVEL floorplan-LEVEL place-LEVEL cts-LEVEL route-LEVEL final-LEVEL abstract-LEVEL"
	@echo "        (LEVEL: corr_partition ndola_corr), make early-abstract-corr_partition,"
	@echo "        make synth-ndola_corr-early, make picture-LEVEL, make picture-final-LEVEL, make flow-ci,"
	@echo "        make check-floorplan, make handoff, make handoff-fails,"
	@echo "        make check-floorplan-fails, make ci-checks-fail"
	@echo "        (PARTITION_VIEWS=early: the top on the partition's views from its clock tree)"

# ==============================================================================
# Implementation flow
# ==============================================================================

LEVELS := corr_partition ndola_corr
THREADS := 4

include flow/common/kit.mk

# The platform's list bars the small delay cells and, until scan replacement, the scan flops
# and clock gates. DFFHQx4 has no scan twin, so synthesis must never pick it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"

RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/base
ECO_RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/eco
ECO_REPORTS = $(BUILD)/$(1)/reports/asap7/$(1)/eco

# Stage inputs, beyond the key of the stage before
RTL_corr_partition = $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
RTL_ndola_corr = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
VIEWS_ndola_corr = $(wildcard $(BUILD)/corr_partition/views/*)
INPUTS_synth = $(RTL_$(1)) $(VIEWS_$(1)) flow/common/kit.mk flow/common/settings.mk \
  flow/common/synth.tcl flow/$(1)/config.mk $(wildcard constraints/$(1)/*.sdc)
INPUTS_floorplan = flow/common/set_rc.tcl flow/common/scan_replace.tcl flow/common/scan.tcl \
  flow/$(1)/io.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl
INPUTS_place = flow/common/scan_stitch.tcl flow/common/scan.tcl
INPUTS_global_place = $(INPUTS_place)
INPUTS_cts = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/scan.tcl \
  $(wildcard flow/$(1)/pre_cts.tcl flow/$(1)/post_cts.tcl flow/$(1)/balance.tcl flow/$(1)/hold_pads.tcl)
INPUTS_route = $(wildcard flow/$(1)/route.tcl)
INPUTS_final = $(wildcard flow/$(1)/final.tcl)
INPUTS_eco = flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_next.tcl \
  $(wildcard flow/$(1)/hold_pads.tcl)
INPUTS_abstract = flow/common/abstract.tcl
INPUTS_early_abstract = $(INPUTS_abstract)

# ORFS steps of each stage
STEPS_synth = do-yosys-canonicalize do-yosys do-1_synth
STEPS_floorplan = do-floorplan
STEPS_place = do-place
STEPS_cts = do-cts
STEPS_route = do-route
STEPS_final = do-finish do-gds

# What each stage hands on, under build/LEVEL: the netlist and layouts that signoff reads
# and the partition's views for the top
PUBLISH_synth = mkdir -p $(BUILD)/$(1)/synth && cp $(call RESULTS,$(1))/1_2_yosys.v $(BUILD)/$(1)/synth/synth.v
PUBLISH_global_place = cp $(call RESULTS,$(1))/3_3_place_gp.odb $(BUILD)/$(1)/placed.odb
PUBLISH_place = cp $(call RESULTS,$(1))/3_place.odb $(BUILD)/$(1)/placed.odb
PUBLISH_final = mkdir -p $(BUILD)/$(1)/final && for kind in odb gds v def sdc spef; do \
  cp $(call RESULTS,$(1))/6_final.$$kind $(BUILD)/$(1)/final/final.$$kind; done
PUBLISH_eco = for kind in odb gds v def sdc spef; do \
  cp $(call ECO_RESULTS,$(1))/6_final.$$kind $(BUILD)/$(1)/final/final.$$kind; done
PUBLISH_abstract = mkdir -p $(BUILD)/$(1)/views && \
  cp $(2)/$(1).lef $(foreach corner,$(ABSTRACT_CORNERS),$(2)/$(1)_$(corner).lib) $(BUILD)/$(1)/views/

# A stage runs again when the content of its inputs or of the stage before, or its command,
# has changed. Its key is a hash over all three, kept in build/LEVEL/keys once the stage has
# passed. The command enters the key without the checkout's and the build folder's paths and
# without the thread count, so that a stage built in another checkout or folder, or with
# another THREADS, from the same content stays up to date. The router's result can differ in
# detail with the thread count, so the records name the THREADS of each run (8 for all so far).
# $(1) level, $(2) stage, $(3) stage before, $(4) recipe
STAGE_COMMAND = $(subst NUM_CORES=$(THREADS) ,,$(subst $(CURDIR)/,,$(subst $(BUILD)/,BUILD/,$(1))))
define stage
	@mkdir -p $(BUILD)/$(1)/keys
	@key=$$({ sha256sum $(INPUTS_$(2)) $(if $(3),$(BUILD)/$(1)/keys/$(3)) | sed 's|  $(BUILD)/|  BUILD/|; s|  $(CURDIR)/|  |'; \
	  echo '$(call STAGE_COMMAND,$(4))'; } | sha256sum | cut -c1-64); \
	if [ "$$key" = "$$(cat $(BUILD)/$(1)/keys/$(2) 2>/dev/null)" ]; then \
	  echo "$(1): $(2) is up to date"; \
	else \
	  rm -f $(BUILD)/$(1)/keys/$(2); \
	  echo "$(1): $(2)"; \
	  $(4) || exit 1; \
	  echo $$key > $(BUILD)/$(1)/keys/$(2); \
	fi
endef

# Stage targets, one set for each level (for example make place-corr_partition). They name no
# file, and .SECONDARY keeps make from treating them as intermediates.
.SECONDARY:
synth-%: kit
	$(call stage,$*,synth,,$(call ORFS,$*) $(STEPS_synth) && $(call PUBLISH_synth,$*))
floorplan-%: synth-%
	$(call stage,$*,floorplan,synth,$(call ORFS,$*) $(STEPS_floorplan))
place-%: floorplan-%
	$(call stage,$*,place,floorplan,$(call ORFS,$*) $(STEPS_place) && $(call PUBLISH_place,$*))
cts-%: place-%
	$(call stage,$*,cts,place,$(call ORFS,$*) $(STEPS_cts))
route-%: cts-%
	$(call stage,$*,route,cts,$(call ORFS,$*) $(STEPS_route))
final-%: route-%
	$(call stage,$*,final,route,$(call ORFS,$*) $(STEPS_final) && $(call PUBLISH_final,$*))

# The top's GDS takes in the partition's
final-ndola_corr: route-ndola_corr
	$(call stage,ndola_corr,final,route,$(call ORFS,ndola_corr) \
	  ADDITIONAL_GDS=$(BUILD)/corr_partition/final/final.gds $(STEPS_final) && \
	  $(call PUBLISH_final,ndola_corr))
GDS_EXTRA_ndola_corr = ADDITIONAL_GDS=$(BUILD)/corr_partition/final/final.gds
# ECO on the finished database of the base variant, in the variant eco: its script writes that
# variant's 6_1_fill from the base variant, later sessions route what violations are left,
# extract and place hold pads (flow/common/eco_next.tcl, one step a session, at most 20), and
# the finishing steps make its final files and GDS, which replace the level's published ones.
# ORFS's run target doesn't pass on the script's exit status, so the stage clears the variant's
# results first and fails when a session wrote none.
eco-%: final-%
	$(call stage,$*,eco,final,rm -rf $(call ECO_RESULTS,$*) $(call ECO_REPORTS,$*) && \
	  $(call ORFS,$*) FLOW_VARIANT=eco ECO_SOURCE_DIR=$(call RESULTS,$*) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco run && \
	  test -f $(call ECO_RESULTS,$*)/6_1_fill.odb && \
	  for session in $$(seq 20); do \
	    rm -f $(call ECO_RESULTS,$*)/eco_next.step; \
	    $(call ORFS,$*) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/common/eco_next.tcl \
	      RUN_LOG_NAME_STEM=eco_next_$$session run; \
	    [ -f $(call ECO_RESULTS,$*)/eco_next.step ] || { echo "ECO session $$session stopped"; exit 1; }; \
	    if grep -q '^done' $(call ECO_RESULTS,$*)/eco_next.step; then break; fi; \
	  done && grep -q '^done' $(call ECO_RESULTS,$*)/eco_next.step && \
	  $(call ORFS,$*) FLOW_VARIANT=eco $(GDS_EXTRA_$*) do-6_report do-gds && $(call PUBLISH_eco,$*))
# ORFS's run target doesn't pass on the script's exit status either, so the views of an
# earlier run are removed first, and a session that fails leaves its view missing.
ABSTRACT_CORNERS = slow typ fast
abstract-%: eco-%
	$(call stage,$*,abstract,eco,rm -f $(call ECO_RESULTS,$*)/$*.lef $(call ECO_RESULTS,$*)/$*_*.lib && \
	  for corner in $(ABSTRACT_CORNERS); do \
	  $(call ORFS,$*) FLOW_VARIANT=eco ABSTRACT_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner run; done && $(call PUBLISH_abstract,$*,$(call ECO_RESULTS,$*)))

# Views from the clock tree database, estimates that let the top start before the level is
# routed
early-abstract-%: cts-%
	$(call stage,$*,early_abstract,cts,for corner in slow typ fast; do \
	  $(call ORFS,$*) ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=4_cts \
	    RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run; \
	done && $(call PUBLISH_abstract,$*,$(call RESULTS,$*)))

# The top reads the partition's abstract and timing models, by default from the routed
# partition. PARTITION_VIEWS=early takes them from its clock tree database instead, so that
# the top can be placed while the partition is still being routed.
PARTITION_VIEWS ?= final
VIEWS_STAGE_final = abstract-corr_partition
VIEWS_STAGE_early = early-abstract-corr_partition
synth-ndola_corr: $(VIEWS_STAGE_$(PARTITION_VIEWS))

# Hand-off views of both finished levels, one folder each in build/handoff
.PHONY: handoff handoff-fails
handoff: $(addprefix abstract-,$(LEVELS))
	scripts/handoff.sh $(BUILD) $(LEVELS)

# A partition whose fast timing model is missing
HANDOFF_BAD := $(BUILD)/handoff_bad/corr_partition
handoff-fails:
	@rm -rf $(dir $(HANDOFF_BAD)) && mkdir -p $(HANDOFF_BAD)/views && \
	  ln -s $(BUILD)/corr_partition/final $(HANDOFF_BAD)/final && \
	  ln -s $(BUILD)/corr_partition/views/corr_partition{.lef,_slow.lib,_typ.lib} $(HANDOFF_BAD)/views/
	@$(call EXPECT_FAILURE,scripts/handoff.sh $(BUILD)/handoff_bad corr_partition,$(BUILD)/handoff_bad.log,corr_partition/views/corr_partition_fast.lib)

# The top's netlist with the partition a black box, for sign-off's early check in CI, where
# the partition is built no further than global placement. Without the partition's LEF the
# netlist can't be loaded into a database, so the flow stops after Yosys.
INPUTS_synth_early = $(RTL_corr_partition) $(RTL_ndola_corr) flow/common/kit.mk \
  flow/common/settings.mk flow/common/synth.tcl flow/ndola_corr/config.mk \
  $(wildcard constraints/ndola_corr/*.sdc)
EARLY_NETLIST := $(BUILD)/ndola_corr/early/synth.v

.PHONY: synth-ndola_corr-early
synth-ndola_corr-early: kit
	$(call stage,ndola_corr,synth_early,,$(call ORFS,ndola_corr) PARTITION_VIEWS=none \
	  FLOW_VARIANT=early do-yosys-canonicalize do-yosys && mkdir -p $(dir $(EARLY_NETLIST)) && \
	  cp $(BUILD)/ndola_corr/results/asap7/ndola_corr/early/1_2_yosys.v $(EARLY_NETLIST))

# Continuous integration: corr_partition through global placement, then the gates on its
# placed database and the floorplan check.
.PHONY: flow-ci
flow-ci: floorplan-corr_partition
	$(call stage,corr_partition,global_place,floorplan,$(call ORFS,corr_partition) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(call PUBLISH_global_place,corr_partition))
	$(call ORFS,corr_partition) RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks run
	$(MAKE) --no-print-directory check-floorplan

# The CI gates must reject constraints that name a missing port.
.PHONY: ci-checks-fail
ci-checks-fail:
	@if $(call ORFS,corr_partition) RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks_bad CI_CONSTRAINTS=tests/cases/partition_unmatched.sdc run \
	  >$(BUILD)/corr_partition/ci_checks_bad.log 2>&1; then \
	  echo "the CI gates passed constraints that name a missing port"; exit 1; \
	elif grep "FAIL.*get_ports smp_strobe" $(BUILD)/corr_partition/ci_checks_bad.log; then \
	  echo "the CI gates rejected the unmatched constraint as expected"; \
	else \
	  echo "the CI gates failed, but not on the unmatched constraint"; exit 1; \
	fi

# Pictures of the placed levels, rendered without a display
picture-%:
	PICTURE_ODB=$(BUILD)/$*/placed.odb PICTURE_PNG=$(BUILD)/pictures/$*_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/layout_picture.tcl

# The same for the routed and finished database
picture-final-%:
	PICTURE_ODB=$(BUILD)/$*/final/final.odb PICTURE_PNG=$(BUILD)/pictures/$*_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/layout_picture.tcl

# The top's bump feed points for the sign-off IR analysis, from its floorplan's power grid
.PHONY: bump-sources
bump-sources: floorplan-ndola_corr
	BUMP_ODB=$(call RESULTS,ndola_corr)/2_floorplan.odb BUMP_TOML=$(CURDIR)/signoff/ndola_corr.power.toml \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/bump_sources.tcl

# Floorplan and scan targets of the placed partition
PLACED_PARTITION := $(BUILD)/corr_partition/placed.odb
FLOORPLAN_CHECK = CHECK_ODB=$(1) CHECK_SETTINGS=$(2) openroad -no_init -no_splash -exit \
  -threads $(THREADS) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-fails
check-floorplan:
	$(call FLOORPLAN_CHECK,$(PLACED_PARTITION),$(CURDIR)/flow/corr_partition/config.mk)

# The check must reject a settings file that routes the partition up to M7.
check-floorplan-fails:
	@if $(call FLOORPLAN_CHECK,$(PLACED_PARTITION),$(CURDIR)/tests/cases/partition_on_m7.mk) \
	  >$(BUILD)/corr_partition/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a partition routed up to M7"; exit 1; \
	elif grep "FAIL MAX_ROUTING_LAYER is 'M7'" $(BUILD)/corr_partition/check_floorplan_bad.log; then \
	  echo "check_floorplan rejected the bad settings as expected"; \
	else \
	  echo "check_floorplan failed, but not on the routing layer"; exit 1; \
	fi

# Both levels built, signed off and held to the own checks, from committed files
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Floorplan targets of both levels, on the placed and on the finished databases
.PHONY: check-floorplan-levels
check-floorplan-levels:
	@status=0; for level in $(LEVELS); do \
	  $(call FLOORPLAN_CHECK,$(BUILD)/$$level/placed.odb,$(CURDIR)/flow/$$level/config.mk) || status=1; \
	  CHECK_FINISHED=1 $(call FLOORPLAN_CHECK,$(BUILD)/$$level/final/final.odb,$(CURDIR)/flow/$$level/config.mk) || status=1; \
	done; exit $$status

# ==============================================================================
# Checks
# ==============================================================================

# Landing checks, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# ==============================================================================
# Own checks
# ==============================================================================

# Targets that signoff does not measure: a four-state run of the top, the sample and coherent
# store latencies, the SLVT share, a scan shift through every chain and power-ups from random
# register values. Each check-X-fails target gives X a bad input, from tests/cases or made
# from the sources, and passes only when X rejects it for the expected reason.
.PHONY: own-checks check-fourstate check-latency check-slvt check-scan check-power-up
.PHONY: check-fourstate-fails check-latency-fails check-slvt-fails check-scan-fails check-power-up-fails

own-checks:
	@status=0; for check in fourstate latency slvt scan power-up; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; done; exit $$status

check-fourstate:
	scripts/fourstate.sh

check-latency:
	scripts/latency.sh

check-slvt:
	scripts/slvt_share.sh

# Both finished levels, the top with scan models of its partitions
check-scan:
	@status=0; for level in $(LEVELS); do scripts/scan_shift.sh $$level || status=1; done; exit $$status

# $(1) command on the bad input, $(2) its log, $(3) text of the expected failure
EXPECT_FAILURE = if $(1) >$(2) 2>&1; then \
	  echo "passed a bad input: $(1)"; exit 1; \
	elif grep -F -- '$(3)' $(2); then \
	  echo "rejected the bad input as expected"; \
	else \
	  echo "failed, but not for the expected reason, see $(2)"; exit 1; \
	fi

# An RTL copy with a patch from tests/cases, in build/NAME
# $(1) name, $(2) patch
PATCHED_COPY = rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1) && cp -r rtl $(BUILD)/$(1)/ && \
	patch -s -p1 -d $(BUILD)/$(1) < $(2)

# The measurement FIFO's head register without its reset leaves trk_meas_valid unknown.
check-fourstate-fails:
	@$(call PATCHED_COPY,fourstate_bad,tests/cases/fourstate_head_without_reset.patch)
	@$(call EXPECT_FAILURE,scripts/fourstate.sh $(BUILD)/fourstate_bad,$(BUILD)/fourstate_bad.log,first trk_meas_valid at edge 4)

# A third spine stage in front of partition 5 makes its sample latency differ.
check-latency-fails:
	@$(call PATCHED_COPY,latency_bad,tests/cases/latency_extra_spine_stage.patch)
	@$(call EXPECT_FAILURE,scripts/latency.sh --rtl-only $(BUILD)/latency_bad,$(BUILD)/latency_bad.log,stages differ between partitions (5 5 5 5 5 6 5 5))

# Two crossed scan outputs, and a scan input left open, in the placed partition
SCAN_PLACED = --netlist $(BUILD)/corr_partition/placed.odb
check-scan-fails:
	@$(call EXPECT_FAILURE,scripts/scan_shift.sh $(SCAN_PLACED) --edit tests/cases/scan_out_swapped.sed corr_partition,$(BUILD)/scan_swapped.log,2 of 12 chains fail)
	@$(call EXPECT_FAILURE,scripts/scan_shift.sh $(SCAN_PLACED) --edit tests/cases/scan_input_open.sed corr_partition,$(BUILD)/scan_open.log,scan_out still unknown at the end)

# A netlist with four of its six cells on SLVT
check-slvt-fails:
	@$(call EXPECT_FAILURE,scripts/slvt_share.sh tests/cases/slvt_heavy.v,$(BUILD)/slvt_bad.log,slvt_heavy.v 66.7%)

# Coherent bank coverage: the RTL bench with tb/bank_coverage.sv bound in runs every program in
# one chain and must write, and read by the lanes and by the fold, every address of every bank.
# The netlists lack the names that it reads, so signoff's runs never compile it.
BANK_PROGRAMS := workload,reset,fold,readout_fold,correction,prefetch,backpressure,samples,slots,clip,buffer,generation,readout_queue,ring_hold,rate_twice
BANK_WORK := $(BUILD)/bank_coverage
# The design's file list is read only when a bank target is asked for.
BANK_SOURCES := $(if $(filter check-banks%,$(MAKECMDGOALS)),tests/scan/scan_cells.sv $(wildcard tb/models/*.sv) \
  $(shell jq -r '.files[], .bench.files[]' designs/ndola_corr.json) tb/bank_coverage.sv)
# $(1) programs, $(2) log
BANK_CHECK = ( $(BANK_WORK)/obj/bench +test=$(1) +period_ns=0.941 +watchdog_us=2000 >$(2) 2>&1 && \
  grep '^BENCH' $(2) && sed -n '/^bench: coherent banks over/,/^BANK COVERAGE/p' $(2) && \
  grep -qx 'BENCH PASS' $(2) && grep -qx 'BANK COVERAGE PASS' $(2) )

.PHONY: check-banks check-banks-fails
$(BANK_WORK)/obj/bench: $(BANK_SOURCES)
	@mkdir -p $(BANK_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ndola_tb \
	  --Mdir $(BANK_WORK)/obj -o bench --build-jobs $(THREADS) -j $(THREADS) $(BANK_SOURCES) >$(BANK_WORK)/build.log 2>&1

check-banks: $(BANK_WORK)/obj/bench
	@$(call BANK_CHECK,$(BANK_PROGRAMS),$(BANK_WORK)/all.log)

# Without the workload, slots 13 and 15 of partition 2 are never used.
check-banks-fails: $(BANK_WORK)/obj/bench
	@$(call EXPECT_FAILURE,$(call BANK_CHECK,$$(cat tests/cases/bank_programs_without_workload.txt),$(BANK_WORK)/partial_run.log),$(BANK_WORK)/partial.log,BANK COVERAGE FAIL: 96 bank addresses never exercised)

# Power-ups with a core reset that the synchronizer captures on one edge: the RTL bench, built
# once with every register left to a random initial value, runs its power_up program from
# POWER_UP_SEEDS seeds, THREADS at a time. Only the initial values differ between runs. A
# fault that shows in one power-up in forty goes unseen in 300 runs with a chance of 0.05%.
POWER_UP_SEEDS := 300
POWER_UP_WORK := $(BUILD)/power_up
POWER_UP_RTL := rtl
# The design's file list is read only when a power-up target is asked for.
POWER_UP_SOURCES := $(if $(filter check-power-up%,$(MAKECMDGOALS)),tests/scan/scan_cells.sv $(wildcard tb/models/*.sv) \
  $(shell jq -r '.files[], .bench.files[]' designs/ndola_corr.json | sed 's|^rtl/|$(POWER_UP_RTL)/|'))

$(POWER_UP_WORK)/obj/bench: $(POWER_UP_SOURCES)
	@mkdir -p $(POWER_UP_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module ndola_tb --Mdir $(POWER_UP_WORK)/obj -o bench --build-jobs $(THREADS) -j $(THREADS) \
	  $(POWER_UP_SOURCES) >$(POWER_UP_WORK)/build.log 2>&1

# One log per seed in runs/, the first error of each failed run and a summary line. A run that
# can't start leaves no BENCH PASS line, so it counts as failed.
check-power-up: $(POWER_UP_WORK)/obj/bench
	@rm -rf $(POWER_UP_WORK)/runs && mkdir -p $(POWER_UP_WORK)/runs
	@seq $(POWER_UP_SEEDS) | xargs -P $(THREADS) -I SEED sh -c '$(POWER_UP_WORK)/obj/bench +test=power_up \
	  +verilator+rand+reset+2 +verilator+seed+SEED >$(POWER_UP_WORK)/runs/seed_SEED.log 2>&1 || true'
	@passed=0; failed=""; for seed in $$(seq $(POWER_UP_SEEDS)); do \
	  log=$(POWER_UP_WORK)/runs/seed_$$seed.log; \
	  if grep -qx 'BENCH PASS' $$log 2>/dev/null; then passed=$$((passed + 1)); continue; fi; \
	  failed="$$failed $$seed"; \
	  echo "seed $$seed: $$(grep -m 1 '^ERROR' $$log 2>/dev/null || echo 'no BENCH PASS line')"; \
	done; \
	echo "power-up: $(POWER_UP_SEEDS) runs, $$passed passed, $$(($(POWER_UP_SEEDS) - passed)) failed$${failed:+ (seeds$$failed)}"; \
	[ $$passed -eq $(POWER_UP_SEEDS) ]

# An RTL copy whose top reads prof_valid without the mask for a core reset, so that the
# collector can grant a partition on its output from before the reset. The edit is checked,
# since an unchanged copy would pass.
POWER_UP_BAD := $(BUILD)/power_up_bad
check-power-up-fails:
	@rm -rf $(POWER_UP_BAD) && mkdir -p $(POWER_UP_BAD) && cp -r rtl $(POWER_UP_BAD)/ && \
	  sed -i 's/prof_valid & {8{partitions_settled}}/prof_valid/' $(POWER_UP_BAD)/rtl/top/ndola_corr.sv && \
	  grep -q '^ *assign prof_valid_settled = prof_valid;$$' $(POWER_UP_BAD)/rtl/top/ndola_corr.sv
	@$(call EXPECT_FAILURE,$(MAKE) --no-print-directory check-power-up POWER_UP_WORK=$(POWER_UP_BAD) POWER_UP_RTL=$(POWER_UP_BAD)/rtl,$(POWER_UP_BAD).log,after power-up channel 68 gave 0 records)

# The RTL bench on a copy whose burst fields lose the restart flag (tests/cases), so that a
# restarted slot keeps its previous use's offset until its first epoch boundary. The program
# restart_offset must fail on it with mismatched records of its target channel; a run passes
# only with its BENCH PASS line. The bench build takes about four minutes on four threads, so
# this runs outside CI.
RESTART_BAD := $(BUILD)/restart_offset_bad
.PHONY: check-restart-offset-fails
check-restart-offset-fails:
	@$(call PATCHED_COPY,restart_offset_bad,tests/cases/restart_flag_not_loaded.patch)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ndola_tb \
	  --Mdir $(RESTART_BAD)/obj -o bench --build-jobs $(THREADS) -j $(THREADS) tests/scan/scan_cells.sv \
	  $(wildcard tb/models/*.sv) $$(jq -r '.files[], .bench.files[]' designs/ndola_corr.json | \
	  sed 's|^rtl/|$(RESTART_BAD)/rtl/|') >$(RESTART_BAD)/build.log 2>&1
	@$(call EXPECT_FAILURE,( $(RESTART_BAD)/obj/bench +test=restart_offset +period_ns=0.941 >$(RESTART_BAD)/run.log 2>&1; \
	  cat $(RESTART_BAD)/run.log; grep -qx 'BENCH PASS' $(RESTART_BAD)/run.log ),$(RESTART_BAD).log,channel 70: record mismatch)

# The bench's runs from the design file on both final netlists at once, the top's netlist
# around the partition's netlist in all eight partitions. The compile takes about seven minutes, so it runs
# outside CI. Bank addresses are counted at the coherent macros' pins.
.PHONY: check-rebank check-rebank-fails
check-rebank:
	scripts/rebank_pair.sh

# A missing partition netlist, and bits 4 and 5 of the noncoherent bank's read data crossed in
# the partition's netlist
REBANK_MISSING := $(BUILD)/rebank_pair/missing/final.v
check-rebank-fails:
	@$(call EXPECT_FAILURE,scripts/rebank_pair.sh --partition-netlist $(REBANK_MISSING) +test=workload,$(BUILD)/rebank_missing.log,no netlist at $(REBANK_MISSING))
	@$(call EXPECT_FAILURE,scripts/rebank_pair.sh --edit tests/cases/noncoherent_read_bits_swapped.sed +test=workload,$(BUILD)/rebank_swapped.log,power words differ)

# Flat timing of both finished levels, every mode and corner
.PHONY: check-flat-timing check-flat-timing-fails
check-flat-timing:
	scripts/flat_timing.sh

# Clock arrivals of the finished top by register group. The bound on the spread of the top's
# own registers at SS is the clock structure's design figure, not a limit of the specification.
.PHONY: check-clock-arrivals check-clock-arrivals-fails
check-clock-arrivals:
	scripts/clock_arrivals.sh --build $(BUILD) --max-spread 300

# 500 ps through one collector clock gate spreads the top's registers past the bound
check-clock-arrivals-fails:
	@$(call EXPECT_FAILURE,scripts/clock_arrivals.sh --build $(BUILD) --corners slow --sdc tests/cases/clock_gate_delayed.sdc --max-spread 300 --out $(BUILD)/clock_arrivals_bad,$(BUILD)/clock_arrivals_bad.log,more than 300 ps)

# The functional mode with core_clk at 700 ps, timed at the slow corner only
check-flat-timing-fails:
	@$(call EXPECT_FAILURE,scripts/flat_timing.sh --out $(BUILD)/flat_bad --corners slow --mode short=tests/cases/flat_short_period.sdc,$(BUILD)/flat_bad.log,setup short/slow)

# Hold cells of both finished levels by the path they serve, with RUNS naming the partition's
# and the top's run for the tables (make hold-classes RUNS="P19 T19")
.PHONY: hold-classes hold-classes-fails
hold-classes:
	@set -- $(RUNS); status=0; for level in $(LEVELS); do \
	  scripts/hold_classes.sh --level $$level --build $(BUILD) $${1:+--run $$1} || status=1; \
	  [ $$# -eq 0 ] || shift; done; exit $$status

# The partition's first hold cell with its output left open
hold-classes-fails:
	@$(call EXPECT_FAILURE,scripts/hold_classes.sh --level corr_partition --build $(BUILD) --edit tests/cases/hold_cell_open.sed --out $(BUILD)/hold_classes_bad,$(BUILD)/hold_classes_bad.log,hold cells drive no load)

# Cells, flops and area by unit of both levels into doc/units.rst, with RUNS naming the
# partition's and the top's run (make unit-table RUNS="P13 T12")
.PHONY: unit-table unit-table-fails
unit-table:
	scripts/unit_table.sh --build $(BUILD) --runs "$(RUNS)"

# A build folder whose top has no finished database
unit-table-fails:
	@rm -rf $(BUILD)/unit_table_bad && mkdir -p $(BUILD)/unit_table_bad/ndola_corr/final && \
	  for item in kit corr_partition ndola_corr/synth; do ln -s $(BUILD)/$$item $(BUILD)/unit_table_bad/$$item; done
	@$(call EXPECT_FAILURE,scripts/unit_table.sh --build $(BUILD)/unit_table_bad --runs "P0 T0" --out $(BUILD)/unit_table_bad/units.rst,$(BUILD)/unit_table_bad.log,unit_table_bad/ndola_corr/final/final.odb)
