include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include stepping_c.mk
include stepping_c21.mk
include stepping_c22.mk
include release_30.mk
include release_32.mk
include release_33.mk
include release_34.mk
include release_35.mk
include stepping_d.mk
include spares_d.mk

DESIGN := anteater
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
BUILD_B := $(BUILD)_b
STAMPS_B := $(BUILD_B)/stamps
LOGS_B := $(BUILD_B)/logs
RTL_LIST ?= $(RTL_LIST_10)
LAYOUT_THREADS ?= 8
SYNTH_THREADS ?= 4
SIGNOFF_THREADS ?= 4
OPENROAD ?= openroad
SIGNOFF_CONFIG ?= signoff/anteater.toml

# RELEASE COPIES
# The main line holds stepping C's RTL with release 1.3's testbench and model. Each
# earlier release's sources are a copy of the main line with the later releases' patches
# in eco/ taken back, newest first, and a later release's copy applies its patch instead.
# A copy is made beside the last one and replaces it only when its contents differ, so
# that its dates, and what depends on them, stay.
RELEASE_10 = build/release_1.0
RELEASE_11 = build/release_1.1
RELEASE_12 = build/release_1.2
RELEASE_13 = build/release_1.3
RELEASE_11_PATCH = eco/release_1.1.patch
RELEASE_12_PATCH = eco/release_1.2.patch
RELEASE_13_PATCH = eco/release_1.3.patch
RELEASE_20_PATCH = eco/release_2.0.patch
RTL_LIST_10 = $(RELEASE_10)/rtl/files.f
RTL_LIST_11 = $(RELEASE_11)/rtl/files.f
RTL_LIST_12 = $(RELEASE_12)/rtl/files.f
RTL_LIST_13 = $(RELEASE_13)/rtl/files.f
BACK_TO_13 = $(wildcard $(RELEASE_20_PATCH))
BACK_TO_12 = $(BACK_TO_13) $(RELEASE_13_PATCH)
BACK_TO_11 = $(BACK_TO_12) $(RELEASE_12_PATCH)
BACK_TO_10 = $(BACK_TO_11) $(RELEASE_11_PATCH)

# Arguments: folder, patch direction (-R or nothing), patches, release.
define release_patched
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp -r rtl tb model $(1).new
	@for patch in $(3); do patch -s $(2) -F 0 --no-backup-if-mismatch -p1 -d $(1).new < $$patch || exit 1; done
	@sed -i 's|^rtl/|$(1)/rtl/|' $(1).new/rtl/files.f
	@sed -i -e 's|^-f rtl/|-f $(1)/rtl/|' -e 's|^tb/|$(1)/tb/|' -e 's|^model/|$(1)/model/|' \
	  $(1).new/tb/bench.f $(1).new/tb/xreset/xreset.f
	@if diff -r -q $(1).new $(1) > /dev/null 2>&1; then rm -rf $(1).new; \
	else rm -rf $(1); mv $(1).new $(1); echo "release $(4): copy made in $(1)"; fi
endef

# Arguments: folder, patches to take back, release.
release_copy = $(call release_patched,$(1),-R,$(2),$(3))

# Arguments: folder, patches to apply, release.
release_forward = $(call release_patched,$(1),,$(2),$(3))

.PHONY: release-10 release-11 release-12 release-13

release-10: $(RTL_LIST_10)
release-11: $(RTL_LIST_11)
release-12: $(RTL_LIST_12)
release-13: $(RTL_LIST_13)

$(RTL_LIST_10): $(BACK_TO_10) FORCE
	$(call release_copy,$(RELEASE_10),$(BACK_TO_10),1.0)

$(RTL_LIST_11): $(BACK_TO_11) FORCE
	$(call release_copy,$(RELEASE_11),$(BACK_TO_11),1.1)

$(RTL_LIST_12): $(BACK_TO_12) FORCE
	$(call release_copy,$(RELEASE_12),$(BACK_TO_12),1.2)

$(RTL_LIST_13): $(BACK_TO_13) FORCE
	$(call release_copy,$(RELEASE_13),$(BACK_TO_13),1.3)

# The main line's bench runs every test of the locked testbench.
BENCH_TESTS = $(BENCH_TESTS_13)

export PDK_ROOT FLOW_HOME
export RESULTS := $(BUILD)

rtl_files = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST))
layout_common = flow/settings.tcl flow/open.tcl
timing_common = flow/settings.tcl flow/corners.tcl flow/timing.tcl constraints/func.sdc

.PHONY: corner-mutants trace-vblank signoff-1.0 handoff-records frozen-b test-frozen-b equivalence-ba test-equivalence-ba feed-points test-feed-points handoff handoff-b eco-b equivalence-b gds-b signoff-b own-checks-b routed-picture synth floorplan pdn place groute cts route final gds clocks slack equivalence early check-floorplan test-check-floorplan layout-targets test-layout-targets hold-margin test-hold-margin picture function ci clean FORCE

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb $(BUILD)/place.png
groute: $(BUILD)/groute.odb
cts: $(BUILD)/cts.odb $(BUILD)/clocks_cts.txt
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb $(BUILD)/clocks_final.txt $(BUILD)/final.png
gds: $(BUILD)/final.gds
clocks: $(BUILD)/clocks_cts.txt $(BUILD)/clocks_final.txt
equivalence: $(STAMPS)/equivalence.pass
early: $(STAMPS)/early.pass

# CONTENT STAMPS
# A stage runs again only when the sum over its inputs' contents changes, because a
# new checkout gives every file a new date. Each stamp is renewed on every call.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Runs one step with its log, and shows the log's end when it fails.
define run
	@echo "$(1): $(LOGS)/$(1).log"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

# SYNTHESIS
$(STAMPS)/synth.sum: $(RTL_LIST) FORCE
	$(call stamp,$(RTL_LIST) $(rtl_files) constraints/func.sdc tools/synth.tcl flow/settings.tcl)

# The synthesis command line names its run record from SYNTH_OUT too.
$(BUILD)/synth/synth.v: SYNTH_OUT = $(BUILD)/synth
$(BUILD)/synth/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	$(call run,synth,env RTL_FILES=$(RTL_LIST) SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE))

# LAYOUT
$(STAMPS)/floorplan.sum: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/scan_swap.tcl constraints/func.sdc $(layout_common))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run,floorplan,$(LAYOUT) flow/floorplan.tcl)

$(STAMPS)/pdn.sum: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(layout_common))

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sum
	$(call run,pdn,$(LAYOUT) flow/pdn.tcl)

$(STAMPS)/place.sum: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/place.tcl constraints/func.sdc $(layout_common))

$(BUILD)/place.odb: $(STAMPS)/place.sum
	$(call run,place,$(LAYOUT) flow/place.tcl)

$(STAMPS)/groute.sum: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/groute.tcl constraints/func.sdc $(layout_common))

$(BUILD)/groute.odb: $(STAMPS)/groute.sum
	$(call run,groute,$(LAYOUT) flow/groute.tcl)

$(STAMPS)/cts.sum: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(timing_common))

$(BUILD)/cts.odb: $(STAMPS)/cts.sum
	$(call run,cts,$(LAYOUT) flow/cts.tcl)

$(STAMPS)/route.sum: $(BUILD)/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(timing_common))

$(BUILD)/route.odb: $(STAMPS)/route.sum
	$(call run,route,$(LAYOUT) flow/route.tcl)

$(STAMPS)/final.sum: $(BUILD)/route.odb FORCE
	$(call stamp,$< flow/final.tcl $(timing_common))

$(BUILD)/final.odb: $(STAMPS)/final.sum
	$(call run,final,$(LAYOUT) flow/final.tcl)

# CLOCK REPORTS
# Insertion delay, skew and the SRAM offset at both corners, after the tree and on
# the routed design.
$(BUILD)/clocks_%.txt: $(BUILD)/%.odb scripts/clock_report.tcl flow/timing.tcl
	$(call run,clocks_$*,env CLOCK_STAGE=$* $(LAYOUT) scripts/clock_report.tcl)
	@sed -n '/^clock /,$$p' $(LOGS)/clocks_$*.log > $@
	@cat $@

# GDS
# The routed DEF with the kit's cell and SRAM layouts merged in by KLayout.
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/merge_gds.py flow/layouts.tcl
	$(call run,gds,$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD) tclsh flow/layouts.tcl))

# SIGN-OFF
# A full run takes most of an hour: start it in the background, and use 'make slack'
# between layouts.
OWN_CHECKS = xreset-10 test-xreset xreset-netlist test-xreset-response scan-shift test-scan-shift layout-targets test-layout-targets \
  test-hold-margin check-floorplan test-check-floorplan test-feed-points

# Release 1.0's two steppings: the command first, then the project's own scripts, each
# of which runs even when another one fails. Each run adds its figures to
# runs/signoff.csv. Release 1.1's sign-off, make signoff, is further below.
SIGNOFF_RECORD ?= --record
signoff-1.0: $(BUILD)/final.gds $(BUILD_B)/final.gds
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/anteater_full || failed=1; \
	signoff run signoff/anteater_b.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/anteater_b || failed=1; \
	$(MAKE) -k $(OWN_CHECKS) own-checks-b || failed=1; \
	test $$failed = 0

slack: $(BUILD)/final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only slack,electrical --out build/signoff/slack

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl
	$(call run,picture,env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)

# The routed design, with its signal wires.
$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	$(call run,final_picture,env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl)

# The README's picture of the routed design, scaled down from the one above.
routed-picture: $(BUILD)/final.png
	convert $(BUILD)/final.png -resize 800x -colors 32 -strip PNG8:doc/images/routed.png

# CHECKS
$(STAMPS)/equivalence.sum: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.v $(RTL_LIST) $(rtl_files) tools/equivalence.sh)

$(STAMPS)/equivalence.pass: $(STAMPS)/equivalence.sum
	$(call run,equivalence,$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/place.v $(RTL_LIST) $(BUILD)/synth/stages)
	@touch $@

$(STAMPS)/early.sum: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.def $(SIGNOFF_CONFIG) signoff/anteater.limits.toml constraints/func.sdc constraints/shift.sdc)

$(STAMPS)/early.pass: $(STAMPS)/early.sum
	$(call run,early,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(BUILD)/place.def --out $(BUILD)/early)
	@touch $@

check-floorplan: $(BUILD)/place.odb
	env CHECK_DEF=$(BUILD)/place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must run to its end on a floorplan that breaks its rules, and fail it.
test-check-floorplan:
	@mkdir -p $(LOGS)
	@if env CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "^check_floorplan: [0-9]* misses" $(LOGS)/bad_floorplan.log || { tail -5 $(LOGS)/bad_floorplan.log; exit 1; }
	@grep "^MISS" $(LOGS)/bad_floorplan.log | head -5
	@echo "check_floorplan failed the bad floorplan, as it must"

# LAYOUT TARGETS
# Hold buffer share, outline, utilization, the clock trees and the SRAM clock lead on
# the routed design. Every figure is printed before the script exits on a miss.
layout-targets: $(BUILD)/final.odb
	env LAYOUT_STAGE=final $(LAYOUT) scripts/layout_targets.tcl

# The placed design has no clock tree and so no SRAM lead, and the flood case adds hold
# buffers beyond the limit to it. Each case must fail for its own reason.
test-layout-targets: $(BUILD)/place.odb tests/cases/hold_flood.tcl
	@mkdir -p build/targets
	@if env LAYOUT_STAGE=place $(LAYOUT) scripts/layout_targets.tcl > build/targets/place.log 2>&1; then \
	  echo "layout_targets passed a design with no clock tree"; exit 1; fi
	@grep -q "^layout_targets: [0-9]* misses on place" build/targets/place.log || { tail -5 build/targets/place.log; exit 1; }
	@if grep "^ok    clock clk" build/targets/place.log; then echo "layout_targets passed a clock with no tree"; exit 1; fi
	@grep -q "^MISS  clock .*no clock tree" build/targets/place.log || { echo "no clock missed its tree"; exit 1; }
	@grep -q "^MISS  SRAM clock lead" build/targets/place.log || { echo "the SRAM clock lead did not miss"; exit 1; }
	@grep -q "^ok    hold buffers" build/targets/place.log || { echo "the placed design's hold buffers did not pass"; exit 1; }
	@grep "^MISS" build/targets/place.log
	@if env LAYOUT_STAGE=place LAYOUT_AMEND=tests/cases/hold_flood.tcl $(LAYOUT) scripts/layout_targets.tcl > build/targets/hold_flood.log 2>&1; then \
	  echo "layout_targets passed the hold buffer flood"; exit 1; fi
	@grep "^MISS  hold buffers" build/targets/hold_flood.log || { tail -5 build/targets/hold_flood.log; exit 1; }
	@if env LAYOUT_STAGE=absent $(LAYOUT) scripts/layout_targets.tcl > build/targets/absent.log 2>&1; then \
	  echo "layout_targets passed with no database"; exit 1; fi
	@grep "^MISS  inputs: .* not found" build/targets/absent.log || { tail -5 build/targets/absent.log; exit 1; }
	@echo "layout_targets failed every bad case, as it must"

# STEPPING B
# The timing ECO on stepping A's routed database, written to a folder of its own.
$(STAMPS_B)/eco_b.sum: $(BUILD)/final.odb FORCE
	@mkdir -p $(STAMPS_B) $(LOGS_B)
	$(call stamp,$< $(BUILD)/final.spef flow/eco_b.tcl flow/settings_b.tcl constraints/func_b.sdc $(timing_common))

$(BUILD_B)/final.odb: $(STAMPS_B)/eco_b.sum
	@echo "eco_b: $(LOGS_B)/eco_b.log"
	@env RESULTS=$(BUILD_B) $(LAYOUT) flow/eco_b.tcl > $(LOGS_B)/eco_b.log 2>&1 || { tail -30 $(LOGS_B)/eco_b.log; exit 1; }
	@grep -E '^(start|eco|repaired|final)[ :]' $(LOGS_B)/eco_b.log

# The ECO's netlist proved equal to the RTL, as the placed netlist is in CI.
equivalence-b: $(BUILD_B)/final.odb
	@mkdir -p $(LOGS_B)
	@echo "equivalence_b: $(LOGS_B)/equivalence.log"
	@$(EQUIVALENCE) $(BUILD_B)/equivalence $(BUILD_B)/final.v $(RTL_LIST) $(BUILD)/synth/stages \
	  > $(LOGS_B)/equivalence.log 2>&1 || { tail -30 $(LOGS_B)/equivalence.log; exit 1; }
	@tail -3 $(LOGS_B)/equivalence.log

# The ECO's netlist proved equal to stepping A's routed netlist, register by register.
# An undecided proof fails.
equivalence-ba: $(BUILD_B)/final.odb
	@mkdir -p $(LOGS_B)
	@echo "equivalence_ba: $(LOGS_B)/equivalence_ba.log"
	@$(EQUIVALENCE_NETLISTS) $(BUILD_B)/equivalence_ba $(BUILD)/final.v $(BUILD_B)/final.v \
	  > $(LOGS_B)/equivalence_ba.log 2>&1 || { tail -5 $(LOGS_B)/equivalence_ba.log; exit 1; }
	@tail -1 $(LOGS_B)/equivalence_ba.log

# A copy of the ECO's netlist with one NAND2 made a NOR2 must be found unequal, with
# that gate among the suspects.
EQUIVALENCE_TEST = build/equivalence_test

test-equivalence-ba: tests/cases/gate_swap.py
	@mkdir -p $(EQUIVALENCE_TEST)
	@python3 tests/cases/gate_swap.py $(BUILD_B)/final.v $(EQUIVALENCE_TEST)/gate_swap.v > $(EQUIVALENCE_TEST)/gate_swap.txt
	@cat $(EQUIVALENCE_TEST)/gate_swap.txt
	@if $(EQUIVALENCE_NETLISTS) $(EQUIVALENCE_TEST)/work $(BUILD)/final.v $(EQUIVALENCE_TEST)/gate_swap.v \
	  > $(EQUIVALENCE_TEST)/gate_swap.log 2>&1; then echo "the netlist proof passed a changed gate"; exit 1; fi
	@gate=$$(awk '{print $$2}' $(EQUIVALENCE_TEST)/gate_swap.txt); \
	grep "^equivalence: not equivalent, .*suspects: .*$$gate" $(EQUIVALENCE_TEST)/gate_swap.log || \
	  { tail -5 $(EQUIVALENCE_TEST)/gate_swap.log; echo "the changed gate $$gate was not found"; exit 1; }
	@echo "the netlist proof failed the changed gate, as it must"

$(BUILD_B)/final.gds: $(BUILD_B)/final.odb scripts/merge_gds.py flow/layouts.tcl
	@echo "gds_b: $(LOGS_B)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_B)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_B) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_B) tclsh flow/layouts.tcl) > $(LOGS_B)/gds.log 2>&1 || { tail -30 $(LOGS_B)/gds.log; exit 1; }

eco-b: $(BUILD_B)/final.odb
gds-b: $(BUILD_B)/final.gds

signoff-b: $(BUILD_B)/final.gds
	signoff run signoff/anteater_b.toml -j $(SIGNOFF_THREADS) --out build/signoff/anteater_b

# The own scripts on stepping B's layout: equivalence with the RTL and with stepping A's
# netlist, the frozen SRAMs and grid, the chains, the layout targets and hold at 60 ps.
own-checks-b: $(BUILD_B)/final.odb
	@failed=0; \
	$(MAKE) equivalence-b || failed=1; \
	$(MAKE) equivalence-ba || failed=1; \
	$(MAKE) test-equivalence-ba || failed=1; \
	$(MAKE) frozen-b || failed=1; \
	$(MAKE) test-frozen-b || failed=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_B)/final.v SCAN_DIR=build/scan_b || failed=1; \
	env RESULTS=$(BUILD_B) LAYOUT_STAGE=final $(LAYOUT) scripts/layout_targets.tcl || failed=1; \
	env RESULTS=$(BUILD_B) $(LAYOUT) scripts/hold_margin.tcl || failed=1; \
	test $$failed = 0

# FROZEN SRAMS AND GRID
# Every SRAM's place and the VDD and VSS wiring on every layer, against stepping A's
# routed DEF. The sign-off layer check cannot take Metal5, which carries signals
# beside the straps, and its placement figure counts the ECO's moved cells.
frozen-b: $(BUILD_B)/final.odb scripts/compare_frozen.py
	python3 scripts/compare_frozen.py $(BUILD)/final.def $(BUILD_B)/final.def

# Bad copies of stepping B's DEF, made here and removed after: one SRAM moved, one VSS
# strap on Metal5 removed, and SPECIALNETS cut short. Each must fail with its own
# line, and so must a DEF that is not there.
FROZEN_TEST = build/frozen_test

test-frozen-b: scripts/compare_frozen.py tests/cases/frozen_break.py
	@mkdir -p $(FROZEN_TEST)
	@for case in macro strap cut; do \
	  python3 tests/cases/frozen_break.py $(BUILD_B)/final.def $(FROZEN_TEST)/$$case.def --case $$case || exit 1; \
	  if python3 scripts/compare_frozen.py $(BUILD)/final.def $(FROZEN_TEST)/$$case.def > $(FROZEN_TEST)/$$case.log 2>&1; then \
	    echo "compare_frozen passed the $$case case"; rm -f $(FROZEN_TEST)/*.def; exit 1; fi; \
	  rm -f $(FROZEN_TEST)/$$case.def; \
	done
	@rm -f $(FROZEN_TEST)/absent.def
	@if python3 scripts/compare_frozen.py $(BUILD)/final.def $(FROZEN_TEST)/absent.def > $(FROZEN_TEST)/absent.log 2>&1; then \
	  echo "compare_frozen passed a missing DEF"; exit 1; fi
	@test "$$(grep -c '^MISS' $(FROZEN_TEST)/macro.log)" = 1 && grep '^MISS  macro u_hist_ram' $(FROZEN_TEST)/macro.log || \
	  { echo "the moved SRAM did not miss alone"; tail -3 $(FROZEN_TEST)/macro.log; exit 1; }
	@test "$$(grep -c '^MISS' $(FROZEN_TEST)/strap.log)" = 1 && grep '^MISS  VSS Metal5: .* 1 only in A, 0 only in B' $(FROZEN_TEST)/strap.log || \
	  { echo "the removed strap did not miss alone"; tail -3 $(FROZEN_TEST)/strap.log; exit 1; }
	@grep '^compare_frozen: .*section SPECIALNETS has no END' $(FROZEN_TEST)/cut.log || \
	  { echo "the cut SPECIALNETS was not refused"; tail -3 $(FROZEN_TEST)/cut.log; exit 1; }
	@grep '^compare_frozen: cannot read .*absent.def' $(FROZEN_TEST)/absent.log || \
	  { echo "the missing DEF was not refused"; tail -3 $(FROZEN_TEST)/absent.log; exit 1; }
	@echo "compare_frozen failed every bad copy, as it must"

# HAND-OFF
# Arguments: results folder, sign-off run, functional SDC, shift SDC. The folder is
# made anew, so no file of an earlier hand-off stays in it. Each corner's parasitics are
# those that sign-off timed with, and the timing views and reports are made from them.
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SESSIONS = func/all shift/all func/slow func/typ func/fast shift/slow shift/typ shift/fast
SIGNOFF_RUN = build/signoff/anteater_full
SIGNOFF_RUN_B = build/signoff/anteater_b

define handoff
	@rm -rf $(1)/handoff
	@mkdir -p $(1)/handoff/reports $(1)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  test -f $(2)/parasitics/$$corner.spef || { echo "handoff: $(2)/parasitics/$$corner.spef not found, run make signoff"; exit 1; }; \
	  cp $(2)/parasitics/$$corner.spef $(1)/handoff/anteater_$$corner.spef; \
	done
	cp $(1)/final.odb $(1)/handoff/anteater.odb
	cp $(1)/final.def $(1)/handoff/anteater.def
	cp $(1)/final.gds $(1)/handoff/anteater.gds
	cp $(1)/final.v $(1)/handoff/anteater.v
	@for session in $(HANDOFF_SESSIONS); do \
	  mode=$${session%/*}; corner=$${session#*/}; \
	  echo "handoff $$mode $$corner: $(1)/logs/handoff_$${mode}_$$corner.log"; \
	  env RESULTS=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_FUNC_SDC=$(3) HANDOFF_SHIFT_SDC=$(4) $(LAYOUT) flow/handoff.tcl \
	    > $(1)/logs/handoff_$${mode}_$$corner.log 2>&1 || { tail -20 $(1)/logs/handoff_$${mode}_$$corner.log; exit 1; }; \
	done
endef

# Arguments: results folder, sign-off run, stepping.
define manifest
	python3 scripts/handoff_manifest.py $(1) $(2) $(3)
	@cat $(1)/handoff/manifest.txt
endef

handoff: $(BUILD)/final.gds flow/handoff.tcl scripts/handoff_manifest.py
	$(call handoff,$(BUILD),$(SIGNOFF_RUN),constraints/func.sdc,constraints/shift.sdc)
	$(call manifest,$(BUILD),$(SIGNOFF_RUN),A)

# Stepping B also carries its ECO script and a summary of the ECO's log.
handoff-b: $(BUILD_B)/final.gds flow/handoff.tcl scripts/handoff_manifest.py scripts/eco_summary.py
	$(call handoff,$(BUILD_B),$(SIGNOFF_RUN_B),constraints/func_b.sdc,constraints/shift_b.sdc)
	@mkdir -p $(BUILD_B)/handoff/eco
	cp flow/eco_b.tcl flow/settings_b.tcl $(BUILD_B)/handoff/eco
	python3 scripts/eco_summary.py $(LOGS_B)/eco_b.log $(SIGNOFF_RUN_B)/report.json flow/settings_b.tcl $(BUILD_B)/handoff/eco/eco_summary.txt
	$(call manifest,$(BUILD_B),$(SIGNOFF_RUN_B),B)

# CHIP FEED POINTS
# The sign-off IR run's sources, where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps (integration notes, power). The grid is frozen in stepping B, so
# one file serves both steppings. A DEF with no grid must fail.
feed-points: $(BUILD)/final.odb scripts/feed_points.py
	python3 scripts/feed_points.py $(BUILD)/final.def signoff/anteater_feed.toml

test-feed-points:
	@mkdir -p $(LOGS)
	@if python3 scripts/feed_points.py tests/cases/bad_floorplan.def $(LOGS)/bad_feed.toml > $(LOGS)/bad_feed.log 2>&1; then \
	  echo "feed_points passed a DEF with no grid"; exit 1; fi
	@cat $(LOGS)/bad_feed.log
	@echo "feed_points failed the DEF with no grid, as it must"

# HOLD AT STEPPING B'S UNCERTAINTY
# Stepping A's routed layout timed for hold at 60 ps, where the ECO cannot move the tree.
hold-margin: $(BUILD)/final.odb
	$(LAYOUT) scripts/hold_margin.tcl

# Half a nanosecond of hold uncertainty must leave endpoints below zero, and the check
# must count them to its end.
test-hold-margin: $(BUILD)/final.odb
	@mkdir -p $(LOGS)
	@if env HOLD_UNCERTAINTY=0.5 $(LAYOUT) scripts/hold_margin.tcl > $(LOGS)/hold_flood.log 2>&1; then \
	  echo "hold_margin passed 0.5 ns of hold uncertainty"; exit 1; fi
	@grep -q "^hold_margin: [1-9][0-9]* endpoints below zero" $(LOGS)/hold_flood.log || { tail -5 $(LOGS)/hold_flood.log; exit 1; }
	@grep "^hold at" $(LOGS)/hold_flood.log
	@echo "hold_margin failed 0.5 ns of hold uncertainty, as it must"

# SMALL PICTURE
# The README's picture of the placed design, drawn from the DEF.
picture: $(BUILD)/place.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/place.def $(BUILD)/layout.png \
	  $(foreach lef,$(shell env RESULTS=$(BUILD) tclsh flow/views.tcl),--lef $(lef))

# FUNCTION
# The sign-off command's checks that need only the sources: the lock, design.json,
# every bench run, coverage and the mutants.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run signoff/anteater_c21.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function

# UNIT BENCHES
# A unit run passes on exit 0 with BENCH PASS and no BENCH FAIL. Arguments: log, bench.
define unit_verdict
status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); failed=0; \
$(call bench_verdict,$(1)); test $$status = 0 || { verdict=FAIL; failed=1; }; \
grep -E '^[0-9]+ checks' $(1) | tail -n 1; \
printf '%-12s %s, exit %s, %.2f s\n' $(2) $$verdict $$status $$seconds; \
test $$failed = 0
endef

# The register bench in Verilator and in the four-state simulator, each run judged
# alone. Arguments: file list, run folder, plusargs.
define unit_regs
	@mkdir -p $(2)
	@$(call UNIT_BUILD_VERILATOR,$(1),tb_regs,$(2)/regs_obj) > $(2)/regs_build.log 2>&1 || \
	  { tail -20 $(2)/regs_build.log; echo 'tb_regs      FAIL, no build'; exit 1; }
	@failed=0; for run in verilator four-state; do \
	  log=$(2)/regs_$$run.log; start=$$(date +%s.%N); \
	  if test $$run = verilator; then $(BENCH_PIN) $(2)/regs_obj/tb_regs $(3) > $$log 2>&1; \
	  else $(call UNIT_RUN,$(1),tb_regs) $(3) > $$log 2>&1; fi; \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(call bench_verdict,$$log); test $$status = 0 || { verdict=FAIL; failed=1; }; \
	  grep -E '^[0-9]+ checks' $$log | tail -n 1; \
	  printf 'tb_regs %-10s %s, exit %s, %.2f s\n' $$run $$verdict $$status $$seconds; \
	done; test $$failed = 0
endef

UNIT_DIR ?= build/unit
UNIT_REGS_LIST ?= tb/unit/regs.f
UNIT_REGS_PLUSARGS ?=

.PHONY: unit-regs

unit-regs:
	$(call unit_regs,$(UNIT_REGS_LIST),$(UNIT_DIR),$(UNIT_REGS_PLUSARGS))

# RTL 2.0 AGAINST RTL 1.3
# The checker compares every output and SRAM pin in every cycle, and has no key that
# qualifies cv_tdata by cv_tvalid or the SRAM address and data by their enables, so its
# runs fail on the banks that hold between beats. The bounded check of rtl_miter takes
# those conditions. It starts both releases from one arbitrary state with the resets
# released, and looks for a difference within EQUIVALENCE_13_20_DEPTH cycles.
EQUIVALENCE_13_20 = build/equivalence_13_20
EQUIVALENCE_13_20_DEPTH ?= 4
EQUIVALENCE_13_20_CASE = $(EQUIVALENCE_13_20)/late_sum
RTL_MITER = scripts/rtl_miter.sh $(wildcard scripts/rtl_miter/*)

.PHONY: equivalence-13-20 test-equivalence-13-20 equivalence-13-20-checker

equivalence-13-20: $(RTL_LIST_13) $(RTL_MITER)
	scripts/rtl_miter.sh $(EQUIVALENCE_13_20)/check $(RTL_LIST_13) rtl/files.f $(EQUIVALENCE_13_20_DEPTH)

# A copy of RTL 2.0 whose limiter loads its sum stage on the valid bit of the stage after
# it, so that stage takes a beat one cycle late, must fail the same check.
test-equivalence-13-20: $(RTL_LIST_13) $(RTL_MITER)
	@rm -rf $(EQUIVALENCE_13_20_CASE); mkdir -p $(EQUIVALENCE_13_20_CASE)
	@cp -r rtl $(EQUIVALENCE_13_20_CASE)/rtl
	@sed -i '/u_scaled_gate/,/);/s/(valid\[0\])/(valid[1])/' $(EQUIVALENCE_13_20_CASE)/rtl/pixel_limiter.sv
	@! cmp -s rtl/pixel_limiter.sv $(EQUIVALENCE_13_20_CASE)/rtl/pixel_limiter.sv || { echo "the case did not change the limiter"; exit 1; }
	@sed -i 's|^rtl/|$(EQUIVALENCE_13_20_CASE)/rtl/|' $(EQUIVALENCE_13_20_CASE)/rtl/files.f
	@if scripts/rtl_miter.sh $(EQUIVALENCE_13_20_CASE)/check $(RTL_LIST_13) $(EQUIVALENCE_13_20_CASE)/rtl/files.f 4 \
	  > $(EQUIVALENCE_13_20_CASE)/check.log 2>&1; then tail -3 $(EQUIVALENCE_13_20_CASE)/check.log; \
	  echo "the bounded check passed a changed enable"; exit 1; fi
	@grep '^rtl_miter: failed' $(EQUIVALENCE_13_20_CASE)/check.log || { tail -5 $(EQUIVALENCE_13_20_CASE)/check.log; exit 1; }
	@tail -1 $(EQUIVALENCE_13_20_CASE)/check.log
	@echo "the bounded check failed the changed enable, as it must"

# The checker's own runs, which fail where the banks hold; kept for the record.
equivalence-13-20-checker: $(RTL_LIST_13)
	@failed=0; for mode in strict reset; do \
	  EQUIVALENCE_MODE=$$mode $(EQUIVALENCE_RTL) $(EQUIVALENCE_13_20)/checker_$$mode $(RTL_LIST_13) rtl/files.f || failed=1; \
	done; test $$failed = 0

# PROOF OF RTL 2.0 AGAINST RTL 1.3
# The same miter, with an invariant in place of the common start: paired registers agree,
# each held bank only while its valid bit is set, and the facts of
# scripts/rtl_proof/invariant.txt hold. The step shows that every cycle keeps it, with the
# resets free, and the base that it holds once the resets have acted on a common
# power-up state. The lemmas are facts of release 1.3 alone that the step assumes.
PROOF_13_20 = build/proof_13_20
PROOF_13_20_CASE = $(PROOF_13_20)/late_sum
PROOF_13_20_TIMEOUT ?= 1800
RTL_PROOF = scripts/rtl_proof.sh $(wildcard scripts/rtl_proof/*) scripts/rtl_miter/miter.py scripts/rtl_miter/clock_gate.sv

.PHONY: proof-13-20 test-proof-13-20

proof-13-20: $(RTL_LIST_13) $(RTL_PROOF)
	PROOF_TIMEOUT=$(PROOF_13_20_TIMEOUT) scripts/rtl_proof.sh $(PROOF_13_20)/check $(RTL_LIST_13) rtl/files.f

# The copy of test-equivalence-13-20 must fail the step. The base and the lemmas are
# left out, because the change only shows in a step.
test-proof-13-20: $(RTL_LIST_13) $(RTL_PROOF)
	@rm -rf $(PROOF_13_20_CASE); mkdir -p $(PROOF_13_20_CASE)
	@cp -r rtl $(PROOF_13_20_CASE)/rtl
	@sed -i '/u_scaled_gate/,/);/s/(valid\[0\])/(valid[1])/' $(PROOF_13_20_CASE)/rtl/pixel_limiter.sv
	@! cmp -s rtl/pixel_limiter.sv $(PROOF_13_20_CASE)/rtl/pixel_limiter.sv || { echo "the case did not change the limiter"; exit 1; }
	@sed -i 's|^rtl/|$(PROOF_13_20_CASE)/rtl/|' $(PROOF_13_20_CASE)/rtl/files.f
	@if PROOF_CHECKS=step PROOF_TIMEOUT=$(PROOF_13_20_TIMEOUT) scripts/rtl_proof.sh $(PROOF_13_20_CASE)/check \
	  $(RTL_LIST_13) $(PROOF_13_20_CASE)/rtl/files.f > $(PROOF_13_20_CASE)/check.log 2>&1; then \
	  tail -3 $(PROOF_13_20_CASE)/check.log; echo "the proof passed a changed enable"; exit 1; fi
	@grep '^rtl_proof: step failed' $(PROOF_13_20_CASE)/check.log || { tail -5 $(PROOF_13_20_CASE)/check.log; exit 1; }
	@tail -1 $(PROOF_13_20_CASE)/check.log
	@echo "the proof failed the changed enable, as it must"

# CONTINUOUS INTEGRATION
# Make stops at the first step that fails, so the count is printed only when all pass.
# The function checks run on the main line's RTL and on the copy of release 3.0, and
# the flow through placement on stepping D, whose floorplan reads release 2.1's. Older
# releases' copies run in their own targets (function-a13, function-c22, xreset-22).
CI_STEPS = function function-d xreset test-xreset xreset-35 test-xreset-35 test-mends-32 test-mends-33 test-mends-34 test-mends-35 test-feed-points-c place-d frame-d test-frame-d \
  xreset-netlist-d test-xreset-response equivalence-d check-floorplan-d test-check-floorplan-d scan-shift-place-d early-d

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf $(BUILD)

# HAND-OFF RECORDS
# The manifests, the ECO summary and each timing report's summary, down to its first
# path, copied into runs/handoff for the records.
HANDOFF_RECORDS = $(BUILD) $(BUILD_B)

handoff-records:
	@mkdir -p runs/handoff
	@for stepping in $(HANDOFF_RECORDS); do \
	  name=$$(basename $$stepping); folder=$$stepping/handoff; \
	  test -f $$folder/manifest.txt || { echo "$$folder/manifest.txt not found, run make handoff handoff-b"; exit 1; }; \
	  cp $$folder/manifest.txt runs/handoff/$${name}_manifest.txt; \
	  { echo "Written by make handoff-records from $$folder/reports"; \
	    for report in $$folder/reports/timing_*.rpt; do echo; sed '/^WORST PATH/q' $$report | sed '$$d'; done; } \
	    > runs/handoff/$${name}_timing.txt; \
	done
	@for stepping in $(filter-out $(BUILD),$(HANDOFF_RECORDS)); do \
	  cp $$stepping/handoff/eco/eco_summary.txt runs/handoff/$$(basename $$stepping)_eco_summary.txt; \
	done
	@ls runs/handoff

# Release 1.1's folders, after make signoff and make handoff-a11 handoff-b11.
handoff-records-11:
	@$(MAKE) --no-print-directory handoff-records HANDOFF_RECORDS="$(BUILD_A11) $(BUILD_B11)"

# RELEASE 1.1
# A functional ECO on release 1.0's routed databases. Release 1.0's scripts stay as they
# are, so make still rebuilds its databases. Release 1.1's sources are its copy in
# $(RELEASE_11), with eco/release_1.1.patch as its change from 1.0.
BUILD_A11 = build/anteater_a11
BUILD_B11 = build/anteater_b11
STAMPS_A11 = $(BUILD_A11)/stamps
LOGS_A11 = $(BUILD_A11)/logs
STAMPS_B11 = $(BUILD_B11)/stamps
LOGS_B11 = $(BUILD_B11)/logs
rtl_files_11 = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_11))

.PHONY: signoff-1.1 release-11 synth-a11 eco-a11 gds-a11 eco-b11 gds-b11 bench-11 function-a11 xreset-11 \
  equivalence-a11 frozen-a11 own-checks-a11 own-checks-b11 handoff-a11 handoff-b11 handoff-records-11



# SYNTHESIS OF RTL 1.1
# The reference for the proofs of both steppings' netlists. Stepping A's layout keeps
# release 1.0's synthesis, changed by the ECO.
$(STAMPS_A11)/synth.sum: $(RTL_LIST_11) FORCE
	@mkdir -p $(STAMPS_A11) $(LOGS_A11)
	$(call stamp,$(RTL_LIST_11) $(rtl_files_11) constraints/func.sdc tools/synth.tcl flow/settings.tcl)

$(BUILD_A11)/synth/synth.v: SYNTH_OUT = $(BUILD_A11)/synth
$(BUILD_A11)/synth/synth.v: $(STAMPS_A11)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	@echo "synth_a11: $(LOGS_A11)/synth.log"
	@env RTL_FILES=$(RTL_LIST_11) SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTHESIZE) > $(LOGS_A11)/synth.log 2>&1 || { tail -30 $(LOGS_A11)/synth.log; exit 1; }

synth-a11: $(BUILD_A11)/synth/synth.v

# STEPPING A AT 1.1
# The change is a script on release 1.0's routed database (flow/eco_a11.tcl).
$(STAMPS_A11)/eco_a11.sum: $(BUILD)/final.odb FORCE
	@mkdir -p $(STAMPS_A11) $(LOGS_A11)
	$(call stamp,$< $(BUILD)/final.spef flow/eco_a11.tcl flow/settings_a11.tcl $(timing_common))

$(BUILD_A11)/final.odb: $(STAMPS_A11)/eco_a11.sum
	@echo "eco_a11: $(LOGS_A11)/eco_a11.log"
	@env RESULTS=$(BUILD_A11) ECO_START=$(BUILD) $(LAYOUT) flow/eco_a11.tcl > $(LOGS_A11)/eco_a11.log 2>&1 || \
	  { tail -30 $(LOGS_A11)/eco_a11.log; exit 1; }
	@grep -E '^(start|change|repair|unit|eco|repaired|final)[ :]' $(LOGS_A11)/eco_a11.log

$(BUILD_A11)/final.gds: $(BUILD_A11)/final.odb scripts/merge_gds.py flow/layouts.tcl
	@echo "gds_a11: $(LOGS_A11)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_A11)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_A11) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_A11) tclsh flow/layouts.tcl) > $(LOGS_A11)/gds.log 2>&1 || { tail -30 $(LOGS_A11)/gds.log; exit 1; }

eco-a11: $(BUILD_A11)/final.odb
gds-a11: $(BUILD_A11)/final.gds

# STEPPING B AT 1.1
# Stepping B's timing ECO, unchanged, on stepping A at 1.1.
$(STAMPS_B11)/eco_b.sum: $(BUILD_A11)/final.odb FORCE
	@mkdir -p $(STAMPS_B11) $(LOGS_B11)
	$(call stamp,$< $(BUILD_A11)/final.spef flow/eco_b.tcl flow/settings_b.tcl constraints/func_b.sdc $(timing_common))

$(BUILD_B11)/final.odb: $(STAMPS_B11)/eco_b.sum
	@echo "eco_b11: $(LOGS_B11)/eco_b.log"
	@env RESULTS=$(BUILD_B11) ECO_START=$(BUILD_A11) $(LAYOUT) flow/eco_b.tcl > $(LOGS_B11)/eco_b.log 2>&1 || \
	  { tail -30 $(LOGS_B11)/eco_b.log; exit 1; }
	@grep -E '^(start|eco|repaired|final)[ :]' $(LOGS_B11)/eco_b.log

$(BUILD_B11)/final.gds: $(BUILD_B11)/final.odb scripts/merge_gds.py flow/layouts.tcl
	@echo "gds_b11: $(LOGS_B11)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_B11)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_B11) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_B11) tclsh flow/layouts.tcl) > $(LOGS_B11)/gds.log 2>&1 || { tail -30 $(LOGS_B11)/gds.log; exit 1; }

eco-b11: $(BUILD_B11)/final.odb
gds-b11: $(BUILD_B11)/final.gds

# BENCH AND FOUR-STATE RUNS ON RTL 1.1
BENCH_TESTS_11 = workload duty reset_core reset_fab reset_fs reset_min pairing stamps tables raster random \
  short_vblank vblank_zero early_close

bench-11: $(RTL_LIST_11)
	@$(MAKE) --no-print-directory bench BENCH_LIST=$(RELEASE_11)/tb/bench.f BENCH_DIR=build/bench_1.1 \
	  BENCH_TESTS="$(BENCH_TESTS_11)" BENCH_SOURCES="$(RELEASE_11)/tb/bench.f $(wildcard $(RELEASE_11)/tb/*.sv) $(RELEASE_11)/model/anteater_model.sv $(RTL_LIST_11) $(rtl_files_11)"

xreset-10: $(RTL_LIST_10)
	@$(MAKE) --no-print-directory xreset XRESET_LIST=$(RELEASE_10)/tb/xreset/xreset.f XRESET_DIR=build/xreset_1.0

xreset-11: $(RTL_LIST_11)
	@$(MAKE) --no-print-directory xreset XRESET_LIST=$(RELEASE_11)/tb/xreset/xreset.f XRESET_DIR=build/xreset_1.1

# The sign-off command's function checks on RTL 1.1, as CI runs them.
function-a11: $(RTL_LIST_11)
	signoff run signoff/anteater_a11.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function_a11

# OWN CHECKS AT 1.1
# Stepping A's netlist after the ECO proved equal to RTL 1.1.
equivalence-a11: $(BUILD_A11)/final.odb $(BUILD_A11)/synth/synth.v
	@echo "equivalence_a11: $(LOGS_A11)/equivalence.log"
	@$(EQUIVALENCE) $(BUILD_A11)/equivalence $(BUILD_A11)/final.v $(RTL_LIST_11) $(BUILD_A11)/synth/stages \
	  > $(LOGS_A11)/equivalence.log 2>&1 || { tail -30 $(LOGS_A11)/equivalence.log; exit 1; }
	@tail -3 $(LOGS_A11)/equivalence.log

# The SRAMs and the supply wiring of stepping A at 1.1 against release 1.0's, since the
# feed points and the integration notes assume one grid.
frozen-a11: $(BUILD_A11)/final.odb scripts/compare_frozen.py
	python3 scripts/compare_frozen.py $(BUILD)/final.def $(BUILD_A11)/final.def

own-checks-a11: $(BUILD_A11)/final.odb $(RTL_LIST_11)
	@failed=0; \
	$(MAKE) equivalence-a11 || failed=1; \
	$(MAKE) frozen-a11 || failed=1; \
	$(MAKE) bench-11 || failed=1; \
	$(MAKE) xreset-11 || failed=1; \
	$(MAKE) test-xreset || failed=1; \
	$(MAKE) xreset-netlist XRESET_NETLIST=$(BUILD_A11)/synth/synth.v XRESET_DIR=build/xreset_1.1 || failed=1; \
	$(MAKE) test-xreset-response || failed=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_A11)/final.v SCAN_DIR=build/scan_a11 || failed=1; \
	$(MAKE) test-scan-shift SCAN_NETLIST=$(BUILD_A11)/final.v SCAN_DIR=build/scan_a11 || failed=1; \
	env RESULTS=$(BUILD_A11) LAYOUT_STAGE=final $(LAYOUT) scripts/layout_targets.tcl || failed=1; \
	$(MAKE) test-layout-targets || failed=1; \
	env RESULTS=$(BUILD_A11) $(LAYOUT) scripts/hold_margin.tcl || failed=1; \
	$(MAKE) test-hold-margin || failed=1; \
	$(MAKE) check-floorplan || failed=1; \
	$(MAKE) test-check-floorplan || failed=1; \
	$(MAKE) test-feed-points || failed=1; \
	test $$failed = 0

# Stepping B at 1.1: both proofs, the frozen SRAMs and grid against stepping A at 1.1,
# the chains, the layout targets and hold at 60 ps.
own-checks-b11: $(BUILD_B11)/final.odb $(BUILD_A11)/synth/synth.v
	@failed=0; \
	echo "equivalence_b11: $(LOGS_B11)/equivalence.log"; \
	$(EQUIVALENCE) $(BUILD_B11)/equivalence $(BUILD_B11)/final.v $(RTL_LIST_11) $(BUILD_A11)/synth/stages \
	  > $(LOGS_B11)/equivalence.log 2>&1 && tail -3 $(LOGS_B11)/equivalence.log || { tail -30 $(LOGS_B11)/equivalence.log; failed=1; }; \
	echo "equivalence_b11_a11: $(LOGS_B11)/equivalence_ba.log"; \
	$(EQUIVALENCE_NETLISTS) $(BUILD_B11)/equivalence_ba $(BUILD_A11)/final.v $(BUILD_B11)/final.v \
	  > $(LOGS_B11)/equivalence_ba.log 2>&1 && tail -1 $(LOGS_B11)/equivalence_ba.log || { tail -5 $(LOGS_B11)/equivalence_ba.log; failed=1; }; \
	$(MAKE) test-equivalence-ba BUILD=$(BUILD_A11) BUILD_B=$(BUILD_B11) || failed=1; \
	python3 scripts/compare_frozen.py $(BUILD_A11)/final.def $(BUILD_B11)/final.def || failed=1; \
	$(MAKE) test-frozen-b BUILD=$(BUILD_A11) BUILD_B=$(BUILD_B11) || failed=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_B11)/final.v SCAN_DIR=build/scan_b11 || failed=1; \
	env RESULTS=$(BUILD_B11) LAYOUT_STAGE=final $(LAYOUT) scripts/layout_targets.tcl || failed=1; \
	env RESULTS=$(BUILD_B11) $(LAYOUT) scripts/hold_margin.tcl || failed=1; \
	test $$failed = 0

# SIGN-OFF OF RELEASE 1.1
# Builds release 1.0's stepping A, the ECO of stepping A and stepping B on it, then runs
# the command on both steppings and every own script, each even when another fails.
signoff-1.1: $(BUILD_A11)/final.gds $(BUILD_B11)/final.gds $(BUILD_A11)/synth/synth.v
	@failed=0; \
	signoff run signoff/anteater_a11.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/anteater_a11 || failed=1; \
	signoff run signoff/anteater_b11.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/anteater_b11 || failed=1; \
	$(MAKE) -k own-checks-a11 own-checks-b11 || failed=1; \
	test $$failed = 0

# HAND-OFF AT 1.1
handoff-a11: $(BUILD_A11)/final.gds flow/handoff.tcl scripts/handoff_manifest.py
	$(call handoff,$(BUILD_A11),build/signoff/anteater_a11,constraints/func.sdc,constraints/shift.sdc)
	@mkdir -p $(BUILD_A11)/handoff/eco
	cp flow/eco_a11.tcl flow/settings_a11.tcl $(RELEASE_11_PATCH) $(BUILD_A11)/handoff/eco
	python3 scripts/eco_summary.py $(LOGS_A11)/eco_a11.log build/signoff/anteater_a11/report.json flow/settings_a11.tcl \
	  $(BUILD_A11)/handoff/eco/eco_summary.txt "stepping A at release 1.1"
	$(call manifest,$(BUILD_A11),build/signoff/anteater_a11,A)

handoff-b11: $(BUILD_B11)/final.gds flow/handoff.tcl scripts/handoff_manifest.py scripts/eco_summary.py
	$(call handoff,$(BUILD_B11),build/signoff/anteater_b11,constraints/func_b.sdc,constraints/shift_b.sdc)
	@mkdir -p $(BUILD_B11)/handoff/eco
	cp flow/eco_b.tcl flow/settings_b.tcl $(BUILD_B11)/handoff/eco
	python3 scripts/eco_summary.py $(LOGS_B11)/eco_b.log build/signoff/anteater_b11/report.json flow/settings_b.tcl \
	  $(BUILD_B11)/handoff/eco/eco_summary.txt "stepping B at release 1.1"
	$(call manifest,$(BUILD_B11),build/signoff/anteater_b11,B)

# RELEASE 1.2
# A functional ECO on release 1.1's routed databases. The scripts of releases 1.0 and 1.1
# stay as they are, so make still rebuilds both. Release 1.2's sources are its copy in
# $(RELEASE_12), with eco/release_1.2.patch as its change from 1.1.
BUILD_A12 = build/anteater_a12
BUILD_B12 = build/anteater_b12
STAMPS_A12 = $(BUILD_A12)/stamps
LOGS_A12 = $(BUILD_A12)/logs
STAMPS_B12 = $(BUILD_B12)/stamps
LOGS_B12 = $(BUILD_B12)/logs
rtl_files_12 = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_12))

.PHONY: release-12 synth-a12 eco-a12 gds-a12 eco-b12 gds-b12 bench-12 function-a12 xreset-12 \
  equivalence-a12 test-equivalence-a12 frozen-a12 own-checks-a12 own-checks-b12 handoff-a12 handoff-b12 \
  handoff-records-12 netlist-changes-12 pairing-mutants



# SYNTHESIS OF RTL 1.2
# The reference for the proofs. Stepping A's layout keeps release 1.0's synthesis, changed
# by the ECOs of releases 1.1 and 1.2.
$(STAMPS_A12)/synth.sum: $(RTL_LIST_12) FORCE
	@mkdir -p $(STAMPS_A12) $(LOGS_A12)
	$(call stamp,$(RTL_LIST_12) $(rtl_files_12) constraints/func.sdc tools/synth.tcl flow/settings.tcl)

$(BUILD_A12)/synth/synth.v: SYNTH_OUT = $(BUILD_A12)/synth
$(BUILD_A12)/synth/synth.v: $(STAMPS_A12)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	@echo "synth_a12: $(LOGS_A12)/synth.log"
	@env RTL_FILES=$(RTL_LIST_12) SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTHESIZE) > $(LOGS_A12)/synth.log 2>&1 || { tail -30 $(LOGS_A12)/synth.log; exit 1; }

synth-a12: $(BUILD_A12)/synth/synth.v

# STEPPING A AT 1.2
# The change is a script on stepping A's routed database at 1.1 (flow/eco_a12.tcl). It
# adds one register to a chain and writes the new chain list.
$(STAMPS_A12)/eco_a12.sum: $(BUILD_A11)/final.odb FORCE
	@mkdir -p $(STAMPS_A12) $(LOGS_A12)
	$(call stamp,$< $(BUILD_A11)/final.spef $(BUILD)/scan_chains.txt flow/eco_a12.tcl flow/settings_a12.tcl $(timing_common))

$(BUILD_A12)/final.odb: $(STAMPS_A12)/eco_a12.sum
	@echo "eco_a12: $(LOGS_A12)/eco_a12.log"
	@env RESULTS=$(BUILD_A12) ECO_START=$(BUILD_A11) ECO_CHAINS=$(BUILD)/scan_chains.txt $(LAYOUT) flow/eco_a12.tcl \
	  > $(LOGS_A12)/eco_a12.log 2>&1 || { tail -30 $(LOGS_A12)/eco_a12.log; exit 1; }
	@grep -E '^(start|change|chain|repair|unit|eco|repaired|final)[ :]' $(LOGS_A12)/eco_a12.log

$(BUILD_A12)/final.gds: $(BUILD_A12)/final.odb scripts/merge_gds.py flow/layouts.tcl
	@echo "gds_a12: $(LOGS_A12)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_A12)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_A12) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_A12) tclsh flow/layouts.tcl) > $(LOGS_A12)/gds.log 2>&1 || { tail -30 $(LOGS_A12)/gds.log; exit 1; }

eco-a12: $(BUILD_A12)/final.odb
gds-a12: $(BUILD_A12)/final.gds

# STEPPING B AT 1.2
# Stepping B's timing ECO, unchanged, on stepping A at 1.2. It adds no register, so the
# chains are stepping A's.
$(STAMPS_B12)/eco_b.sum: $(BUILD_A12)/final.odb FORCE
	@mkdir -p $(STAMPS_B12) $(LOGS_B12)
	$(call stamp,$< $(BUILD_A12)/final.spef flow/eco_b.tcl flow/settings_b.tcl constraints/func_b.sdc $(timing_common))

$(BUILD_B12)/final.odb: $(STAMPS_B12)/eco_b.sum
	@echo "eco_b12: $(LOGS_B12)/eco_b.log"
	@env RESULTS=$(BUILD_B12) ECO_START=$(BUILD_A12) $(LAYOUT) flow/eco_b.tcl > $(LOGS_B12)/eco_b.log 2>&1 || \
	  { tail -30 $(LOGS_B12)/eco_b.log; exit 1; }
	@grep -E '^(start|eco|repaired|final)[ :]' $(LOGS_B12)/eco_b.log

$(BUILD_B12)/final.gds: $(BUILD_B12)/final.odb scripts/merge_gds.py flow/layouts.tcl
	@echo "gds_b12: $(LOGS_B12)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_B12)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_B12) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_B12) tclsh flow/layouts.tcl) > $(LOGS_B12)/gds.log 2>&1 || { tail -30 $(LOGS_B12)/gds.log; exit 1; }

eco-b12: $(BUILD_B12)/final.odb
gds-b12: $(BUILD_B12)/final.gds

# BENCH AND FOUR-STATE RUNS ON RTL 1.2
BENCH_TESTS_12 = $(BENCH_TESTS_11) short_source

bench-12: $(RTL_LIST_12)
	@$(MAKE) --no-print-directory bench BENCH_LIST=$(RELEASE_12)/tb/bench.f BENCH_DIR=build/bench_1.2 \
	  BENCH_TESTS="$(BENCH_TESTS_12)" BENCH_SOURCES="$(RELEASE_12)/tb/bench.f $(wildcard $(RELEASE_12)/tb/*.sv) $(RELEASE_12)/model/anteater_model.sv $(RTL_LIST_12) $(rtl_files_12)"

xreset-12: $(RTL_LIST_12)
	@$(MAKE) --no-print-directory xreset XRESET_LIST=$(RELEASE_12)/tb/xreset/xreset.f XRESET_DIR=build/xreset_1.2

# The sign-off command's function checks on RTL 1.2, as CI runs them.
function-a12: $(RTL_LIST_12)
	signoff run signoff/anteater_a12.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function_a12

# OWN CHECKS AT 1.2
# Stepping A's netlist after the ECO proved equal to RTL 1.2.
equivalence-a12: $(BUILD_A12)/final.odb $(BUILD_A12)/synth/synth.v
	@echo "equivalence_a12: $(LOGS_A12)/equivalence.log"
	@$(EQUIVALENCE) $(BUILD_A12)/equivalence $(BUILD_A12)/final.v $(RTL_LIST_12) $(BUILD_A12)/synth/stages \
	  > $(LOGS_A12)/equivalence.log 2>&1 || { tail -30 $(LOGS_A12)/equivalence.log; exit 1; }
	@tail -3 $(LOGS_A12)/equivalence.log

# Stepping A's netlist at 1.1 lacks the change, so the same proof against RTL 1.2 must fail.
test-equivalence-a12: $(BUILD_A11)/final.odb $(BUILD_A12)/synth/synth.v
	@echo "test_equivalence_a12: $(LOGS_A12)/equivalence_a11.log"
	@if $(EQUIVALENCE) $(BUILD_A12)/equivalence_a11 $(BUILD_A11)/final.v $(RTL_LIST_12) $(BUILD_A12)/synth/stages \
	  > $(LOGS_A12)/equivalence_a11.log 2>&1; then tail -5 $(LOGS_A12)/equivalence_a11.log; \
	  echo "release 1.1's netlist was proved equal to RTL 1.2"; exit 1; fi
	@tail -3 $(LOGS_A12)/equivalence_a11.log
	@echo "the proof failed release 1.1's netlist against RTL 1.2, as it must"

# The SRAMs and the supply wiring of stepping A at 1.2 against 1.1's.
frozen-a12: $(BUILD_A12)/final.odb scripts/compare_frozen.py
	python3 scripts/compare_frozen.py $(BUILD_A11)/final.def $(BUILD_A12)/final.def

# Cells and nets that differ between the netlists of stepping A at 1.1 and at 1.2, by unit.
netlist-changes-12: $(BUILD_A12)/final.odb scripts/netlist_changes.py
	python3 scripts/netlist_changes.py $(BUILD_A11)/final.v $(BUILD_A12)/final.v > $(BUILD_A12)/netlist_changes.txt
	@cat $(BUILD_A12)/netlist_changes.txt

own-checks-a12: $(BUILD_A12)/final.odb $(RTL_LIST_12)
	@failed=0; \
	$(MAKE) equivalence-a12 || failed=1; \
	$(MAKE) test-equivalence-a12 || failed=1; \
	$(MAKE) frozen-a12 || failed=1; \
	$(MAKE) netlist-changes-12 || failed=1; \
	$(MAKE) bench-12 || failed=1; \
	$(MAKE) pairing-mutants || failed=1; \
	$(MAKE) xreset-12 || failed=1; \
	$(MAKE) test-xreset || failed=1; \
	$(MAKE) xreset-netlist XRESET_NETLIST=$(BUILD_A12)/synth/synth.v XRESET_DIR=build/xreset_1.2 || failed=1; \
	$(MAKE) test-xreset-response || failed=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_A12)/final.v SCAN_CHAINS=$(BUILD_A12)/scan_chains.txt SCAN_DIR=build/scan_a12 || failed=1; \
	$(MAKE) test-scan-shift SCAN_NETLIST=$(BUILD_A12)/final.v SCAN_CHAINS=$(BUILD_A12)/scan_chains.txt SCAN_DIR=build/scan_a12 || failed=1; \
	env RESULTS=$(BUILD_A12) LAYOUT_STAGE=final $(LAYOUT) scripts/layout_targets.tcl || failed=1; \
	$(MAKE) test-layout-targets || failed=1; \
	env RESULTS=$(BUILD_A12) $(LAYOUT) scripts/hold_margin.tcl || failed=1; \
	$(MAKE) test-hold-margin || failed=1; \
	$(MAKE) check-floorplan || failed=1; \
	$(MAKE) test-check-floorplan || failed=1; \
	$(MAKE) test-feed-points || failed=1; \
	test $$failed = 0

# Stepping B at 1.2: both proofs, the frozen SRAMs and grid against stepping A at 1.2,
# the chains, the layout targets and hold at 60 ps.
own-checks-b12: $(BUILD_B12)/final.odb $(BUILD_A12)/synth/synth.v
	@failed=0; \
	echo "equivalence_b12: $(LOGS_B12)/equivalence.log"; \
	$(EQUIVALENCE) $(BUILD_B12)/equivalence $(BUILD_B12)/final.v $(RTL_LIST_12) $(BUILD_A12)/synth/stages \
	  > $(LOGS_B12)/equivalence.log 2>&1 && tail -3 $(LOGS_B12)/equivalence.log || { tail -30 $(LOGS_B12)/equivalence.log; failed=1; }; \
	echo "equivalence_b12_a12: $(LOGS_B12)/equivalence_ba.log"; \
	$(EQUIVALENCE_NETLISTS) $(BUILD_B12)/equivalence_ba $(BUILD_A12)/final.v $(BUILD_B12)/final.v \
	  > $(LOGS_B12)/equivalence_ba.log 2>&1 && tail -1 $(LOGS_B12)/equivalence_ba.log || { tail -5 $(LOGS_B12)/equivalence_ba.log; failed=1; }; \
	$(MAKE) test-equivalence-ba BUILD=$(BUILD_A12) BUILD_B=$(BUILD_B12) || failed=1; \
	python3 scripts/compare_frozen.py $(BUILD_A12)/final.def $(BUILD_B12)/final.def || failed=1; \
	$(MAKE) test-frozen-b BUILD=$(BUILD_A12) BUILD_B=$(BUILD_B12) || failed=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_B12)/final.v SCAN_CHAINS=$(BUILD_A12)/scan_chains.txt SCAN_DIR=build/scan_b12 || failed=1; \
	env RESULTS=$(BUILD_B12) LAYOUT_STAGE=final $(LAYOUT) scripts/layout_targets.tcl || failed=1; \
	env RESULTS=$(BUILD_B12) $(LAYOUT) scripts/hold_margin.tcl || failed=1; \
	test $$failed = 0

# MUTANTS OF THE PAIRING CHANGE
# Hand-made mutants of release 1.2's frame controller logic, each run through the
# short-source, early-close, blanking, pairing and raster tests. Every one must fail at
# least one of them.
PAIRING_MUTANTS = no_early_mark no_late_early no_past close_first running_double quiet_register

pairing-mutants: $(RTL_LIST_12) tests/cases/pairing_mutants.sh
	@rm -f build/pairing_mutants.txt
	@tests/cases/pairing_mutants.sh no_early_mark 's/closed_early_q <= la_early;/closed_early_q <= 1'"'"'b0;/' 0-2 >> build/pairing_mutants.txt
	@tests/cases/pairing_mutants.sh no_late_early 's/assign late_early = la_early & look_q.enable;/assign late_early = 1'"'"'b0;/' 0-2 >> build/pairing_mutants.txt
	@tests/cases/pairing_mutants.sh no_past 's/assign dv_past = .*/assign dv_past = 1'"'"'b0;/' 0-2 >> build/pairing_mutants.txt
	@tests/cases/pairing_mutants.sh close_first 's/assign counted_after = .*/assign counted_after = counted_pending;/' 0-2 >> build/pairing_mutants.txt
	@tests/cases/pairing_mutants.sh running_double 's/(running_q & ~pending_after)/running_q/' 0-2 >> build/pairing_mutants.txt
	@tests/cases/pairing_mutants.sh quiet_register 's/(la_sof_only_q & ~(la_valid & ~la_ancillary))/la_sof_only_q/' 0-2 >> build/pairing_mutants.txt
	@cat build/pairing_mutants.txt
	@for mutant in $(PAIRING_MUTANTS); do \
	  grep -q "^$$mutant .* FAIL$$" build/pairing_mutants.txt || { echo "pairing mutant $$mutant survives"; exit 1; }; \
	done
	@echo "every pairing mutant is caught"

# SIGN-OFF OF RELEASE 1.2
# Builds release 1.0's stepping A, the ECOs of releases 1.1 and 1.2 and stepping B on
# stepping A at 1.2, then runs the command on both steppings and every own script, each
# even when another fails.
signoff-1.2: $(BUILD_A12)/final.gds $(BUILD_B12)/final.gds $(BUILD_A12)/synth/synth.v
	@failed=0; \
	signoff run signoff/anteater_a12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/anteater_a12 || failed=1; \
	signoff run signoff/anteater_b12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/anteater_b12 || failed=1; \
	$(MAKE) -k own-checks-a12 own-checks-b12 || failed=1; \
	test $$failed = 0

# HAND-OFF AT 1.2
handoff-a12: $(BUILD_A12)/final.gds flow/handoff.tcl scripts/handoff_manifest.py
	$(call handoff,$(BUILD_A12),build/signoff/anteater_a12,constraints/func.sdc,constraints/shift.sdc)
	@mkdir -p $(BUILD_A12)/handoff/eco
	cp flow/eco_a12.tcl flow/settings_a12.tcl $(RELEASE_11_PATCH) $(RELEASE_12_PATCH) $(BUILD_A12)/scan_chains.txt $(BUILD_A12)/handoff/eco
	python3 scripts/eco_summary.py $(LOGS_A12)/eco_a12.log build/signoff/anteater_a12/report.json flow/settings_a12.tcl \
	  $(BUILD_A12)/handoff/eco/eco_summary.txt "stepping A at release 1.2"
	$(call manifest,$(BUILD_A12),build/signoff/anteater_a12,A)

handoff-b12: $(BUILD_B12)/final.gds flow/handoff.tcl scripts/handoff_manifest.py scripts/eco_summary.py
	$(call handoff,$(BUILD_B12),build/signoff/anteater_b12,constraints/func_b.sdc,constraints/shift_b.sdc)
	@mkdir -p $(BUILD_B12)/handoff/eco
	cp flow/eco_b.tcl flow/settings_b.tcl $(BUILD_A12)/scan_chains.txt $(BUILD_B12)/handoff/eco
	python3 scripts/eco_summary.py $(LOGS_B12)/eco_b.log build/signoff/anteater_b12/report.json flow/settings_b.tcl \
	  $(BUILD_B12)/handoff/eco/eco_summary.txt "stepping B at release 1.2"
	$(call manifest,$(BUILD_B12),build/signoff/anteater_b12,B)

# Release 1.2's folders, after make signoff and make handoff-a12 handoff-b12.
handoff-records-12:
	@$(MAKE) --no-print-directory handoff-records HANDOFF_RECORDS="$(BUILD_A12) $(BUILD_B12)"

# RELEASE 1.3
# A functional ECO on release 1.2's routed database of stepping A. Release 1.3's sources
# are its copy in $(RELEASE_13), with eco/release_1.3.patch as its change from 1.2.
BUILD_A13 = build/anteater_a13
BUILD_B13 = build/anteater_b13
STAMPS_A13 = $(BUILD_A13)/stamps
LOGS_A13 = $(BUILD_A13)/logs
STAMPS_B13 = $(BUILD_B13)/stamps
LOGS_B13 = $(BUILD_B13)/logs
rtl_files_13 = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_13))
ECO_REGISTERS_13 = u_frame_ctrl.late_count_q u_frame_ctrl.unpaired_q u_frame_ctrl.waiting_q \
  u_frame_ctrl.older_enable_q u_frame_ctrl.sweep_tag_q u_frame_ctrl.token_tag_q

.PHONY: signoff-1.3 release-13 synth-a13 eco-a13 gds-a13 eco-b13 gds-b13 bench-13 function-a13 xreset-13 \
  equivalence-a13 test-equivalence-a13 frozen-a13 own-checks-a13 own-checks-b13 handoff-a13 handoff-b13 \
  handoff-records-13 netlist-changes-13 pairing-mutants-13 transition-b13 test-transition-b13



# SYNTHESIS OF RTL 1.3
# The reference for the proofs, and the source of the changed registers' input cones.
$(STAMPS_A13)/synth.sum: $(RTL_LIST_13) FORCE
	@mkdir -p $(STAMPS_A13) $(LOGS_A13)
	$(call stamp,$(RTL_LIST_13) $(rtl_files_13) constraints/func.sdc tools/synth.tcl flow/settings.tcl)

$(BUILD_A13)/synth/synth.v: SYNTH_OUT = $(BUILD_A13)/synth
$(BUILD_A13)/synth/synth.v: $(STAMPS_A13)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	@echo "synth_a13: $(LOGS_A13)/synth.log"
	@env RTL_FILES=$(RTL_LIST_13) SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTHESIZE) > $(LOGS_A13)/synth.log 2>&1 || { tail -30 $(LOGS_A13)/synth.log; exit 1; }

synth-a13: $(BUILD_A13)/synth/synth.v

# The input cones of the changed and new registers, cut at registers, ports and ties.
$(BUILD_A13)/eco_cones.tcl: $(BUILD_A13)/synth/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $< $(ECO_REGISTERS_13) > $@.new && mv $@.new $@

# STEPPING A AT 1.3
# flow/eco_a13.tcl on stepping A's routed database at 1.2. It copies the cones into the
# database, adds the new registers to the chains and writes the new chain list.
$(STAMPS_A13)/eco_a13.sum: $(BUILD_A12)/final.odb $(BUILD_A13)/eco_cones.tcl FORCE
	@mkdir -p $(STAMPS_A13) $(LOGS_A13)
	$(call stamp,$< $(BUILD_A12)/final.spef $(BUILD_A12)/scan_chains.txt $(BUILD_A13)/eco_cones.tcl flow/eco_a13.tcl flow/eco_steps.tcl flow/settings_a13.tcl $(timing_common))

$(BUILD_A13)/final.odb: $(STAMPS_A13)/eco_a13.sum
	@echo "eco_a13: $(LOGS_A13)/eco_a13.log"
	@env RESULTS=$(BUILD_A13) ECO_START=$(BUILD_A12) ECO_CHAINS=$(BUILD_A12)/scan_chains.txt ECO_CONES=$(BUILD_A13)/eco_cones.tcl \
	  $(LAYOUT) flow/eco_a13.tcl > $(LOGS_A13)/eco_a13.log 2>&1 || { tail -30 $(LOGS_A13)/eco_a13.log; exit 1; }
	@grep -E '^(start|change|chain|repair|unit|eco|repaired|final)[ :]' $(LOGS_A13)/eco_a13.log | grep -v '^repair: .* on ' | grep -v '^change: removed'

$(BUILD_A13)/final.gds: $(BUILD_A13)/final.odb scripts/merge_gds.py flow/layouts.tcl
	@echo "gds_a13: $(LOGS_A13)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_A13)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_A13) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_A13) tclsh flow/layouts.tcl) > $(LOGS_A13)/gds.log 2>&1 || { tail -30 $(LOGS_A13)/gds.log; exit 1; }

eco-a13: $(BUILD_A13)/final.odb
gds-a13: $(BUILD_A13)/final.gds

# STEPPING B AT 1.3
# Stepping B's timing ECO on stepping A at 1.3, with its own script and settings, which
# end with a transition repair on the sign-off parasitics.
$(STAMPS_B13)/eco_b13.sum: $(BUILD_A13)/final.odb FORCE
	@mkdir -p $(STAMPS_B13) $(LOGS_B13)
	$(call stamp,$< $(BUILD_A13)/final.spef flow/eco_b13.tcl flow/eco_steps.tcl flow/settings_b13.tcl constraints/func_b.sdc $(timing_common))

$(BUILD_B13)/final.odb: $(STAMPS_B13)/eco_b13.sum
	@echo "eco_b13: $(LOGS_B13)/eco_b13.log"
	@env RESULTS=$(BUILD_B13) ECO_START=$(BUILD_A13) $(LAYOUT) flow/eco_b13.tcl > $(LOGS_B13)/eco_b13.log 2>&1 || \
	  { tail -30 $(LOGS_B13)/eco_b13.log; exit 1; }
	@grep -E '^(start|eco|repaired|transition|final)[ :]' $(LOGS_B13)/eco_b13.log

$(BUILD_B13)/final.gds: $(BUILD_B13)/final.odb scripts/merge_gds.py flow/layouts.tcl
	@echo "gds_b13: $(LOGS_B13)/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_B13)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_B13) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_B13) tclsh flow/layouts.tcl) > $(LOGS_B13)/gds.log 2>&1 || { tail -30 $(LOGS_B13)/gds.log; exit 1; }

eco-b13: $(BUILD_B13)/final.odb
gds-b13: $(BUILD_B13)/final.gds

# BENCH AND FOUR-STATE RUNS ON RTL 1.3
BENCH_TESTS_13 = $(BENCH_TESTS_12)

bench-13: $(RTL_LIST_13)
	@$(MAKE) --no-print-directory bench BENCH_LIST=$(RELEASE_13)/tb/bench.f BENCH_DIR=build/bench_1.3 \
	  BENCH_TESTS="$(BENCH_TESTS_13)" BENCH_SOURCES="$(RELEASE_13)/tb/bench.f $(wildcard $(RELEASE_13)/tb/*.sv) $(RELEASE_13)/model/anteater_model.sv $(RTL_LIST_13) $(rtl_files_13)"

xreset-13: $(RTL_LIST_13)
	@$(MAKE) --no-print-directory xreset XRESET_LIST=$(RELEASE_13)/tb/xreset/xreset.f XRESET_DIR=build/xreset_1.3

# The sign-off command's function checks on RTL 1.3, as CI runs them.
function-a13: $(RTL_LIST_13)
	signoff run signoff/anteater_a13.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function_a13

# OWN CHECKS AT 1.3
# Stepping A's netlist after the ECO proved equal to RTL 1.3.
equivalence-a13: $(BUILD_A13)/final.odb $(BUILD_A13)/synth/synth.v
	@echo "equivalence_a13: $(LOGS_A13)/equivalence.log"
	@$(EQUIVALENCE) $(BUILD_A13)/equivalence $(BUILD_A13)/final.v $(RTL_LIST_13) $(BUILD_A13)/synth/stages \
	  > $(LOGS_A13)/equivalence.log 2>&1 || { tail -30 $(LOGS_A13)/equivalence.log; exit 1; }
	@tail -3 $(LOGS_A13)/equivalence.log

# Stepping A's netlist at 1.2 lacks the change, so the same proof against RTL 1.3 must fail.
test-equivalence-a13: $(BUILD_A12)/final.odb $(BUILD_A13)/synth/synth.v
	@echo "test_equivalence_a13: $(LOGS_A13)/equivalence_a12.log"
	@if $(EQUIVALENCE) $(BUILD_A13)/equivalence_a12 $(BUILD_A12)/final.v $(RTL_LIST_13) $(BUILD_A13)/synth/stages \
	  > $(LOGS_A13)/equivalence_a12.log 2>&1; then tail -5 $(LOGS_A13)/equivalence_a12.log; \
	  echo "release 1.2's netlist was proved equal to RTL 1.3"; exit 1; fi
	@tail -3 $(LOGS_A13)/equivalence_a12.log
	@echo "the proof failed release 1.2's netlist against RTL 1.3, as it must"

# The SRAMs and the supply wiring of stepping A at 1.3 against 1.2's.
frozen-a13: $(BUILD_A13)/final.odb scripts/compare_frozen.py
	python3 scripts/compare_frozen.py $(BUILD_A12)/final.def $(BUILD_A13)/final.def

# Cells and nets that differ between the netlists of stepping A at 1.2 and at 1.3, by unit.
netlist-changes-13: $(BUILD_A13)/final.odb scripts/netlist_changes.py
	python3 scripts/netlist_changes.py $(BUILD_A12)/final.v $(BUILD_A13)/final.v > $(BUILD_A13)/netlist_changes.txt
	@cat $(BUILD_A13)/netlist_changes.txt

own-checks-a13: $(BUILD_A13)/final.odb $(RTL_LIST_13)
	@failed=0; \
	$(MAKE) equivalence-a13 || failed=1; \
	$(MAKE) test-equivalence-a13 || failed=1; \
	$(MAKE) frozen-a13 || failed=1; \
	$(MAKE) netlist-changes-13 || failed=1; \
	$(MAKE) bench-13 || failed=1; \
	$(MAKE) pairing-mutants-13 || failed=1; \
	$(MAKE) xreset-13 || failed=1; \
	$(MAKE) test-xreset || failed=1; \
	$(MAKE) xreset-netlist XRESET_NETLIST=$(BUILD_A13)/synth/synth.v XRESET_DIR=build/xreset_1.3 || failed=1; \
	$(MAKE) test-xreset-response || failed=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_A13)/final.v SCAN_CHAINS=$(BUILD_A13)/scan_chains.txt SCAN_DIR=build/scan_a13 || failed=1; \
	$(MAKE) test-scan-shift SCAN_NETLIST=$(BUILD_A13)/final.v SCAN_CHAINS=$(BUILD_A13)/scan_chains.txt SCAN_DIR=build/scan_a13 || failed=1; \
	env RESULTS=$(BUILD_A13) LAYOUT_STAGE=final $(LAYOUT) scripts/layout_targets.tcl || failed=1; \
	$(MAKE) test-layout-targets || failed=1; \
	env RESULTS=$(BUILD_A13) $(LAYOUT) scripts/hold_margin.tcl || failed=1; \
	$(MAKE) test-hold-margin || failed=1; \
	$(MAKE) check-floorplan || failed=1; \
	$(MAKE) test-check-floorplan || failed=1; \
	$(MAKE) test-feed-points || failed=1; \
	test $$failed = 0

# Stepping B at 1.3: both proofs, the frozen SRAMs and grid against stepping A at 1.3,
# the chains, the layout targets, hold at 60 ps and the transition target.
own-checks-b13: $(BUILD_B13)/final.odb $(BUILD_A13)/synth/synth.v
	@failed=0; \
	echo "equivalence_b13: $(LOGS_B13)/equivalence.log"; \
	$(EQUIVALENCE) $(BUILD_B13)/equivalence $(BUILD_B13)/final.v $(RTL_LIST_13) $(BUILD_A13)/synth/stages \
	  > $(LOGS_B13)/equivalence.log 2>&1 && tail -3 $(LOGS_B13)/equivalence.log || { tail -30 $(LOGS_B13)/equivalence.log; failed=1; }; \
	echo "equivalence_b13_a13: $(LOGS_B13)/equivalence_ba.log"; \
	$(EQUIVALENCE_NETLISTS) $(BUILD_B13)/equivalence_ba $(BUILD_A13)/final.v $(BUILD_B13)/final.v \
	  > $(LOGS_B13)/equivalence_ba.log 2>&1 && tail -1 $(LOGS_B13)/equivalence_ba.log || { tail -5 $(LOGS_B13)/equivalence_ba.log; failed=1; }; \
	$(MAKE) test-equivalence-ba BUILD=$(BUILD_A13) BUILD_B=$(BUILD_B13) || failed=1; \
	python3 scripts/compare_frozen.py $(BUILD_A13)/final.def $(BUILD_B13)/final.def || failed=1; \
	$(MAKE) test-frozen-b BUILD=$(BUILD_A13) BUILD_B=$(BUILD_B13) || failed=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD_B13)/final.v SCAN_CHAINS=$(BUILD_A13)/scan_chains.txt SCAN_DIR=build/scan_b13 || failed=1; \
	env RESULTS=$(BUILD_B13) LAYOUT_STAGE=final $(LAYOUT) scripts/layout_targets.tcl || failed=1; \
	env RESULTS=$(BUILD_B13) $(LAYOUT) scripts/hold_margin.tcl || failed=1; \
	$(MAKE) transition-b13 || failed=1; \
	$(MAKE) test-transition-b13 || failed=1; \
	test $$failed = 0

# MUTANTS OF THE LATE-SWEEP CHANGE
# Hand-made mutants of release 1.3's frame controller, each run through the short-source,
# early-close, blanking, pairing and raster tests. Every one must fail at least one of them.
PAIRING_MUTANTS_13 = no_early_mark no_past close_first quiet_register no_unpair no_skip never_wait open_tag newest_enable unity_ignored close_unity window_open
PAIRING_MUTANTS_DIR_13 = build/pairing_mutants_13

pairing-mutants-13: $(RTL_LIST_13) tests/cases/pairing_mutants.sh
	@rm -f build/pairing_mutants_13.txt build/pairing_mutants_13.*.out
	@export MUTANT_RELEASE=$(RELEASE_13) MUTANT_DIR=$(PAIRING_MUTANTS_DIR_13); \
	tests/cases/pairing_mutants.sh no_early_mark 's/closed_early_q <= la_early;/closed_early_q <= 1'"'"'b0;/' 0-2 > build/pairing_mutants_13.no_early_mark.out & \
	tests/cases/pairing_mutants.sh no_past 's/assign dv_past = .*/assign dv_past = 1'"'"'b0;/' 3-5 > build/pairing_mutants_13.no_past.out & \
	tests/cases/pairing_mutants.sh close_first 's/assign counted_after = .*/assign counted_after = counted_pending;/' 6-8 > build/pairing_mutants_13.close_first.out & \
	tests/cases/pairing_mutants.sh quiet_register 's/(la_sof_only_q \& ~(la_valid \& ~la_ancillary))/la_sof_only_q/' 9-11 > build/pairing_mutants_13.quiet_register.out & \
	tests/cases/pairing_mutants.sh no_unpair 's/waiting_next = dv_start | ~dv_end;/waiting_next = 1'"'"'b1;/' 0-2 > build/pairing_mutants_13.no_unpair.out & \
	tests/cases/pairing_mutants.sh no_skip 's/assign late_pair = ~(take \& (own | skip))/assign late_pair = ~(take \& own)/' 3-5 > build/pairing_mutants_13.no_skip.out & \
	tests/cases/pairing_mutants.sh never_wait 's/if ((queued == 2'"'"'d1) \& la_open \& ~la_end) begin/if (1'"'"'b0) begin/' 6-8 > build/pairing_mutants_13.never_wait.out & \
	tests/cases/pairing_mutants.sh open_tag 's/sweep_tag_q <= stamp_q\[2:0\] - 3'"'"'(la_open_before);/sweep_tag_q <= stamp_q[2:0];/' 9-11 > build/pairing_mutants_13.open_tag.out & \
	tests/cases/pairing_mutants.sh newest_enable 's/pair_enable = la_start ? look_q.enable : older_enable_q\[0\];/pair_enable = la_now.enable;/' 0-2 > build/pairing_mutants_13.newest_enable.out & \
	tests/cases/pairing_mutants.sh unity_ignored 's/(pair_enable | dv_enable)/1'"'"'b1/' 3-5 > build/pairing_mutants_13.unity_ignored.out & \
	tests/cases/pairing_mutants.sh close_unity 's/(look_q.enable | delayed_enable_q)/1'"'"'b1/' 6-8 > build/pairing_mutants_13.close_unity.out & \
	tests/cases/pairing_mutants.sh window_open 's/(la_start \& (unpaired_q != 2'"'"'d3))/la_start/' 9-11 > build/pairing_mutants_13.window_open.out & \
	wait; for mutant in $(PAIRING_MUTANTS_13); do cat build/pairing_mutants_13.$$mutant.out; done > build/pairing_mutants_13.txt
	@cat build/pairing_mutants_13.txt
	@for mutant in $(PAIRING_MUTANTS_13); do \
	  grep -q "^$$mutant .* FAIL$$" build/pairing_mutants_13.txt || { echo "pairing mutant $$mutant survives"; exit 1; }; \
	done
	@echo "every pairing mutant is caught"

# TRANSITION OF STEPPING B AT 1.3
# The worst transition on sign-off's slow parasitics against the target that the
# specification derives for stepping B. The failing case holds the same layout to
# 0.70 ns, under its worst transition, and must see the check fail on it.
transition-b13: $(BUILD_B13)/final.odb scripts/transition_target.tcl
	env RESULTS=$(BUILD_B13) SPEF=build/signoff/anteater_b13/parasitics/slow_1p08V_125C.spef $(LAYOUT) scripts/transition_target.tcl

test-transition-b13: $(BUILD_B13)/final.odb scripts/transition_target.tcl
	@env RESULTS=$(BUILD_B13) SPEF=build/signoff/anteater_b13/parasitics/slow_1p08V_125C.spef TRANSITION_TARGET=0.70 \
	  $(LAYOUT) scripts/transition_target.tcl > $(LOGS_B13)/transition_low.log 2>&1; status=$$?; tail -2 $(LOGS_B13)/transition_low.log; \
	  if test $$status = 0 || ! grep -q '^TRANSITION FAIL$$' $(LOGS_B13)/transition_low.log; then \
	  echo "the transition check did not fail stepping B 1.3 against 0.70 ns"; exit 1; fi
	@echo "the transition check failed stepping B 1.3 against 0.70 ns, as it must"

# SIGN-OFF OF RELEASE 1.3
# Builds release 1.0's stepping A, the ECOs of releases 1.1, 1.2 and 1.3 and stepping B
# on stepping A at 1.3, then runs the command on both steppings and every own script, each
# even when another fails.
signoff-1.3: $(BUILD_A13)/final.gds $(BUILD_B13)/final.gds $(BUILD_A13)/synth/synth.v
	@failed=0; \
	signoff run signoff/anteater_a13.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/anteater_a13 || failed=1; \
	signoff run signoff/anteater_b13.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/anteater_b13 || failed=1; \
	$(MAKE) -k own-checks-a13 own-checks-b13 || failed=1; \
	test $$failed = 0

# HAND-OFF AT 1.3
# Each folder takes the parasitics and verdict of a sign-off run of its stepping, by
# default make signoff's; a --release run of the same build serves too.
SIGNOFF_RUN_A13 ?= build/signoff/anteater_a13
SIGNOFF_RUN_B13 ?= build/signoff/anteater_b13

handoff-a13: $(BUILD_A13)/final.gds flow/handoff.tcl scripts/handoff_manifest.py
	$(call handoff,$(BUILD_A13),$(SIGNOFF_RUN_A13),constraints/func.sdc,constraints/shift.sdc)
	@mkdir -p $(BUILD_A13)/handoff/eco
	cp flow/eco_a13.tcl flow/eco_steps.tcl flow/settings_a13.tcl $(RELEASE_11_PATCH) $(RELEASE_12_PATCH) $(RELEASE_13_PATCH) \
	  $(BUILD_A13)/eco_cones.tcl $(BUILD_A13)/scan_chains.txt $(BUILD_A13)/handoff/eco
	python3 scripts/eco_summary.py $(LOGS_A13)/eco_a13.log $(SIGNOFF_RUN_A13)/report.json flow/settings_a13.tcl \
	  $(BUILD_A13)/handoff/eco/eco_summary.txt "stepping A at release 1.3"
	$(call manifest,$(BUILD_A13),$(SIGNOFF_RUN_A13),A)

handoff-b13: $(BUILD_B13)/final.gds flow/handoff.tcl scripts/handoff_manifest.py scripts/eco_summary.py
	$(call handoff,$(BUILD_B13),$(SIGNOFF_RUN_B13),constraints/func_b.sdc,constraints/shift_b.sdc)
	@mkdir -p $(BUILD_B13)/handoff/eco
	cp flow/eco_b13.tcl flow/eco_steps.tcl flow/settings_b13.tcl $(BUILD_A13)/scan_chains.txt $(BUILD_B13)/handoff/eco
	python3 scripts/eco_summary.py $(LOGS_B13)/eco_b13.log $(SIGNOFF_RUN_B13)/report.json flow/settings_b13.tcl \
	  $(BUILD_B13)/handoff/eco/eco_summary.txt "stepping B at release 1.3"
	$(call manifest,$(BUILD_B13),$(SIGNOFF_RUN_B13),B)

# Release 1.3's folders, after make signoff and make handoff-a13 handoff-b13.
handoff-records-13:
	@$(MAKE) --no-print-directory handoff-records HANDOFF_RECORDS="$(BUILD_A13) $(BUILD_B13)"

# TRACE OF VBLANK_ZERO
# vblank_zero with the interpolator's first cell, the token and gain bank 0's pins dumped,
# printed at every clock edge where one of them changes, around the frame that fails on
# release 1.0. The same testbench also runs on RTL 1.1, where that frame passes.
TRACE_DIR = build/trace
TRACE_WINDOW = 364000 378900
TRACE_SIGNALS = $(addprefix anteater_tb.dut.u_gain_interp.,start open_after sweep_busy preread_stage half first_word0 top_gain0) \
  $(addprefix anteater_tb.dut.u_frame_ctrl.,take token_visible token_half_q late) anteater_tb.dut.u_gain_ctrl.done

define trace_run
	@mkdir -p $(TRACE_DIR)/$(1)
	$(BENCH_PIN) $(VERILATOR) --binary --timing --trace -Wno-fatal --top-module anteater_tb -f $(2) tb/trace/vblank_trace.sv \
	  -Mdir $(TRACE_DIR)/$(1)/obj -o anteater_tb --build-jobs 4 > $(TRACE_DIR)/$(1)/build.log 2>&1
	$(BENCH_PIN) $(TRACE_DIR)/$(1)/obj/anteater_tb +test=vblank_zero +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(TRACE_DIR)/$(1)/vblank_zero.log 2>&1; tail -1 $(TRACE_DIR)/$(1)/vblank_zero.log
	grep -q '^$(3)$$' $(TRACE_DIR)/$(1)/vblank_zero.log
	python3 scripts/vcd_window.py $(TRACE_DIR)/vblank_zero.vcd $(TRACE_WINDOW) $(TRACE_SIGNALS) > $(TRACE_DIR)/$(1)/window.txt
	@rm $(TRACE_DIR)/vblank_zero.vcd
	@cat $(TRACE_DIR)/$(1)/window.txt
endef

trace-vblank: $(RTL_LIST_10) $(RTL_LIST_11)
	$(call trace_run,release_1.0,$(RELEASE_10)/tb/bench.f,BENCH FAIL)
	@sed 's|^-f $(RTL_LIST_10)|-f $(RTL_LIST_11)|' $(RELEASE_10)/tb/bench.f > $(TRACE_DIR)/bench_rtl_1.1.f
	$(call trace_run,rtl_1.1,$(TRACE_DIR)/bench_rtl_1.1.f,BENCH PASS)

# MUTANTS OF THE CHANGE
# Four hand-made mutants of release 1.1's corner logic, each run through the blanking and
# early-close tests. Every one must fail at least one of them.
corner-mutants: $(RTL_LIST_11) tests/cases/corner_mutants.sh
	@rm -f build/corner_mutants.txt
	@tests/cases/corner_mutants.sh no_mask 's/if (corner_write\[0\] && bank_wmask\[0\]\[i\]) begin/if (corner_write[0]) begin/' 0-2 >> build/corner_mutants.txt
	@tests/cases/corner_mutants.sh any_address "s/(bank_address\[0\] == 8'd0)/1'b1/" 0-2 >> build/corner_mutants.txt
	@tests/cases/corner_mutants.sh no_bank1 "s/assign corner_write\[1\] = .*/assign corner_write[1] = 1'b0;/" 0-2 >> build/corner_mutants.txt
	@tests/cases/corner_mutants.sh read_data "s/first_word0\[i\] <= bank_wdata\[0\]\[i\];/first_word0[i] <= gain_rdata[0][i];/" 0-2 >> build/corner_mutants.txt
	@cat build/corner_mutants.txt
	@for mutant in no_mask any_address no_bank1 read_data; do \
	  grep -q "^$$mutant .* FAIL$$" build/corner_mutants.txt || { echo "corner mutant $$mutant survives"; exit 1; }; \
	done
	@echo "every corner mutant is caught"
