# STEPPING D
# clk_core at 148.5 MHz in stepping C's die, with spare flops on every clock. Its own
# floorplan step reads stepping C's floorplan and grid, and each other stage runs
# stepping C's script with stepping D's settings (flow/d/stage.tcl).
goal_before_d := $(.DEFAULT_GOAL)
D_NAME ?= anteater_d
BUILD_D = build/$(D_NAME)
STAMPS_D = $(BUILD_D)/stamps
LOGS_D = $(BUILD_D)/logs
RELEASE_D = $(RELEASE_35)
RTL_LIST_D ?= $(RTL_LIST_35)
rtl_files_d = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_D) 2> /dev/null)
SDC_D = constraints/func_d.sdc
SDC_SHIFT_D = constraints/shift_d.sdc
SPARE_STEP_D ?= flow/d/spares.tcl
LAYOUT_D = env RESULTS=$(BUILD_D) $(if $(SPARE_STEP_D),SPARE_CELLS=$(SPARE_STEP_D)) $(LAYOUT)
FRAME_C = $(BUILD_C21)/pdn.def
settings_d = flow/settings.tcl flow/c/settings.tcl flow/d/settings.tcl flow/open.tcl
timing_d = $(settings_d) flow/corners.tcl flow/timing.tcl flow/c/timing.tcl $(SDC_D)

.PHONY: synth-d floorplan-d pdn-d place-d groute-d cts-d route-d eco-d final-d gds-d routed-picture-d paths-d test-paths-d frame-d test-frame-d scan-shift-place-d revision-ties-d test-revision-ties-d reset-paths-d test-reset-paths-d \
  bench-netlist-d xreset-netlist-d slack-d power-duty-d extra-drc-d own-checks-d signoff signoff-d handoff-d handoff-records-d

synth-d: $(BUILD_D)/synth/synth.v
floorplan-d: $(BUILD_D)/floorplan.odb
pdn-d: $(BUILD_D)/pdn.odb
place-d: $(BUILD_D)/place.odb
groute-d: $(BUILD_D)/groute.odb
cts-d: $(BUILD_D)/cts.odb
route-d: $(BUILD_D)/route.odb
eco-d: $(BUILD_D)/eco.odb
final-d: $(BUILD_D)/final.odb
gds-d: $(BUILD_D)/final.gds

define run_d
	@mkdir -p $(LOGS_D)
	@echo "$(1): $(LOGS_D)/$(1).log"
	@$(2) > $(LOGS_D)/$(1).log 2>&1 || { tail -30 $(LOGS_D)/$(1).log; exit 1; }
endef

define stamp_d
	@mkdir -p $(STAMPS_D) $(LOGS_D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# The layout's rules stand only in the top make, since stepping C's checks run on
# stepping D's build through a make of stepping C's rules under its name.
ifneq ($(C_NAME),$(D_NAME))
# SYNTHESIS
$(STAMPS_D)/synth.sum: $(RTL_LIST_D) FORCE
	$(call stamp_d,$(RTL_LIST_D) $(rtl_files_d) $(SDC_D) tools/synth.tcl flow/settings.tcl)

$(BUILD_D)/synth/synth.v: SYNTH_OUT = $(BUILD_D)/synth
$(BUILD_D)/synth/synth.v: $(STAMPS_D)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	$(call run_d,synth,env RTL_FILES=$(RTL_LIST_D) SYNTH_SDC=$(SDC_D) SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE))
	@grep -E '^(cells|area|logic)' $(SYNTH_OUT)/synth_results.txt || true

# FLOORPLAN AND GRID
# Stepping C's floorplan and grid come from release 2.1's build, whose grid DEF must
# equal release 2.0's (frame-c21).
$(FRAME_C): FORCE
	@$(MAKE) --no-print-directory frame-c21

$(STAMPS_D)/floorplan.sum: $(BUILD_D)/synth/synth.v $(FRAME_C) FORCE
	$(call stamp_d,$< $(FRAME_C) flow/d/floorplan.tcl flow/scan_swap.tcl $(SDC_D) $(settings_d))

$(BUILD_D)/floorplan.odb: $(STAMPS_D)/floorplan.sum
	$(call run_d,floorplan,env FRAME_DEF=$(FRAME_C) $(LAYOUT_D) flow/d/floorplan.tcl)
	@grep -E '^(frame|corridor|scan swap):' $(LOGS_D)/floorplan.log

# STAGES
# From placement on, each runs stepping C's script of the same name with stepping D's
# settings.
define stage_d
$(STAMPS_D)/$(1).sum: $(BUILD_D)/$(2).odb FORCE
	$$(call stamp_d,$$< flow/c/$(1).tcl flow/d/stage.tcl $(3) $$(timing_d))

$(BUILD_D)/$(1).odb: $(STAMPS_D)/$(1).sum
	$$(call run_d,$(1),env STAGE=$(1) $$(LAYOUT_D) flow/d/stage.tcl)
	@grep -E '$(4)' $(LOGS_D)/$(1).log || true
endef

$(STAMPS_D)/pdn.sum: $(BUILD_D)/floorplan.odb FORCE
	$(call stamp_d,$< flow/d/pdn.tcl $(settings_d))

$(BUILD_D)/pdn.odb: $(STAMPS_D)/pdn.sum
	$(call run_d,pdn,$(LAYOUT_D) flow/d/pdn.tcl)

$(eval $(call stage_d,place,pdn,$(SPARE_STEP_D) flow/c21/spares.tcl flow/c21/settings.tcl,^(clock gates|pin channels|spare cells|worst slack|tns)))
$(eval $(call stage_d,groute,place,,^(wns|tns)|Total))
$(eval $(call stage_d,cts,place,,^(reserve sinks|free sinks|cts (slow|fast)|cts: .*hold buffers|clk_core: SRAM lead)))
$(eval $(call stage_d,route,cts,,^(groute|repaired)[ :]))
# Release 3.4's layout ended the eco stage with flow/d/eco_nets.tcl (commit 16a9584);
# release 3.5's layout needs no such repair, and the script is not run.
$(eval $(call stage_d,eco,route,flow/eco_steps.tcl,^(start|routed|repaired|transition|eco)[ :]))
$(eval $(call stage_d,final,eco,,^(final|free sinks)[ :]))

$(BUILD_D)/final.gds: $(BUILD_D)/final.odb scripts/merge_gds.py flow/layouts.tcl
	$(call run_d,gds,$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_D)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_D) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_D) tclsh flow/layouts.tcl))
endif

# PICTURE
# The README's picture of the routed design.
$(BUILD_D)/final.png: $(BUILD_D)/final.odb flow/picture.tcl
	$(call run_d,final_picture,env RESULTS=$(BUILD_D) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl)

routed-picture-d: $(BUILD_D)/final.png
	convert $(BUILD_D)/final.png -resize 800x -colors 32 -strip PNG8:doc/images/routed_d.png

# TRIAL PATHS
# Setup paths under +0.3 ns at the slow corner by unit and kind, with the placed,
# post-tree and routed slack of each endpoint (scripts/path_kinds.tcl).
PATH_SLACK_D ?= 0.6

paths-d: $(BUILD_D)/route.odb scripts/path_kinds.tcl scripts/path_table.py
	@for stage in place cts route; do \
	  slack=$(PATH_SLACK_D); test $$stage = route || slack=1.5; \
	  env PATH_STAGE=$$stage PATH_SLACK=$$slack CHECK_SDC=$(SDC_D) $(LAYOUT_D) scripts/path_kinds.tcl > $(LOGS_D)/paths_$$stage.log 2>&1 || \
	    { tail -20 $(LOGS_D)/paths_$$stage.log; exit 1; }; \
	  grep '^paths:' $(LOGS_D)/paths_$$stage.log; \
	done
	python3 scripts/path_table.py $(BUILD_D)/paths_place.txt $(BUILD_D)/paths_cts.txt $(BUILD_D)/paths_route.txt > $(BUILD_D)/paths.txt
	@cat $(BUILD_D)/paths.txt

# A list with a line cut short must fail.
test-paths-d: paths-d
	@head -5 $(BUILD_D)/paths_route.txt | sed '$$s/ [^ ]*$$//' > $(LOGS_D)/paths_cut.txt
	@if python3 scripts/path_table.py $(BUILD_D)/paths_place.txt $(BUILD_D)/paths_cts.txt $(LOGS_D)/paths_cut.txt > $(LOGS_D)/paths_cut.log 2>&1; then \
	  echo "path_table passed a line cut short"; exit 1; fi
	@cat $(LOGS_D)/paths_cut.log
	@echo "path_table failed the line cut short, as it must"

# STEPPING C'S CHECKS
# Run on stepping D's build, with its layout and synthesis taken as they stand and its
# own constraints.
D_STAGES = $(foreach stage,floorplan pdn place groute cts route eco final,-o $(BUILD_D)/$(stage).odb) \
  -o $(BUILD_D)/synth/synth.v -o $(BUILD_D)/final.gds
D_AS_C = C_NAME=$(D_NAME) RTL_LIST_C=$(RTL_LIST_D) SDC_C=$(SDC_D) SDC_SHIFT_C=$(SDC_SHIFT_D) SIGNOFF_C=$(SIGNOFF_D) \
  SIGNOFF_RUN_C=$(SIGNOFF_RUN_D) $(D_STAGES)

# The floorplan check's placed band ends at the layout check's 54%, the budget of the
# outline that stepping D keeps.
%-d:
	@env CHECK_SDC=$(SDC_D) PLACED_BAND="44 54" $(MAKE) --no-print-directory $*-c $(D_AS_C)

# FRAME
# Stepping D's pins, die, rows and grid against stepping C's floorplan and grid DEF. A
# copy with one pin moved must fail.
FRAME_D_DEF ?= $(BUILD_D)/pdn.def

frame-d: $(BUILD_D)/pdn.odb scripts/frame_compare.py
	python3 scripts/frame_compare.py $(FRAME_C) $(FRAME_D_DEF)

test-frame-d: $(BUILD_D)/pdn.odb scripts/frame_compare.py
	@mkdir -p $(LOGS_D)
	@awk '/^PINS/ { pins = 1 } pins && /USE SIGNAL/ { signal = 1 } signal && !moved && $$2 == "FIXED" { $$5 += 840; moved = 1 } { print }' \
	  $(BUILD_D)/pdn.def > $(LOGS_D)/pin_moved.def
	@! cmp -s $(BUILD_D)/pdn.def $(LOGS_D)/pin_moved.def || { echo "the case moved no pin"; exit 1; }
	@if python3 scripts/frame_compare.py $(FRAME_C) $(LOGS_D)/pin_moved.def > $(LOGS_D)/pin_moved.log 2>&1; then \
	  echo "frame_compare passed a moved pin"; exit 1; fi
	@grep "^MISS" $(LOGS_D)/pin_moved.log
	@echo "frame_compare failed the moved pin, as it must"

# SCAN SHIFT ON THE PLACED NETLIST
# CI's scan check, through every chain as stitched by the placement step.
scan-shift-place-d: $(BUILD_D)/place.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD_D)/place.v SCAN_CHAINS=$(BUILD_D)/scan_chains.txt SCAN_DIR=$(BUILD_D)/scan_place

# BENCH AND RESET RUN ON THE NETLISTS
# The release's bench at 6.734 ns and reset bench, from its patched copy.
bench-netlist-d: $(BUILD_D)/synth/synth.v $(BUILD_D)/final.odb $(RTL_LIST_D)
	@failed=0; for stage in synth final; do \
	  netlist=$(BUILD_D)/$$stage.v; test $$stage = synth && netlist=$(BUILD_D)/synth/synth.v; \
	  mkdir -p $(BUILD_D)/bench_$$stage; \
	  sed "s|^-f $(RELEASE_D)/rtl/files.f|$$netlist|" $(RELEASE_D)/tb/bench.f > $(BUILD_D)/bench_$$stage/bench.f; \
	  grep -q "^$$netlist$$" $(BUILD_D)/bench_$$stage/bench.f || { echo "bench.f of the release names no RTL list"; exit 1; }; \
	  echo "bench on $$netlist"; \
	  $(MAKE) --no-print-directory $(BENCH_OWN_SIMULATOR) BENCH_LIST=$(BUILD_D)/bench_$$stage/bench.f BENCH_DIR=$(BUILD_D)/bench_$$stage \
	    BENCH_PERIOD_NS=$(PERIOD_NS_D) || failed=1; \
	done; test $$failed = 0

xreset-netlist-d: $(BUILD_D)/synth/synth.v $(RTL_LIST_D)
	@mkdir -p $(BUILD_D)/xreset
	sed 's|^tb/|$(RELEASE_D)/tb/|' tb/xreset/xreset_netlist.f > $(BUILD_D)/xreset/xreset_netlist.f
	$(MAKE) --no-print-directory xreset-netlist XRESET_NETLIST=$(BUILD_D)/synth/synth.v XRESET_DIR=$(BUILD_D)/xreset \
	  XRESET_NETLIST_LIST=$(BUILD_D)/xreset/xreset_netlist.f

# RESET PATHS
# No path from a reset pin may reach an output port, and each synchronizer's clear
# must reach the ports within their output delays, on the routed netlist with the
# sign-off parasitics of the slow corner. Release 2.2's routed netlist, whose reset
# pins clear the handshake, response and pass-through flops directly, must fail.
STA ?= sta

reset-paths-d: $(BUILD_D)/final.odb scripts/reset_paths.tcl $(SDC_D)
	@mkdir -p $(LOGS_D)
	@env RESET_NETLIST=$(BUILD_D)/final.v RESET_SPEF=$(BUILD_D)/signoff_slow.spef CHECK_SDC=$(SDC_D) \
	  $(STA) -no_init -exit scripts/reset_paths.tcl > $(LOGS_D)/reset_paths.log 2>&1; status=$$?; \
	  grep -E '^(reset_paths|RESET PATHS)' $(LOGS_D)/reset_paths.log; \
	  test $$status = 0 && test "$$(grep -c '^RESET PATHS PASS' $(LOGS_D)/reset_paths.log)" = 1

test-reset-paths-d: $(BUILD_C22)/final.gds scripts/reset_paths.tcl $(SDC_D)
	@mkdir -p $(LOGS_D)
	@if env RESET_NETLIST=$(BUILD_C22)/final.v RESET_SPEF=$(BUILD_C22)/signoff_slow.spef CHECK_SDC=$(SDC_D) \
	  $(STA) -no_init -exit scripts/reset_paths.tcl > $(LOGS_D)/reset_paths_22.log 2>&1; then \
	  echo "reset_paths passed release 2.2's netlist"; exit 1; fi
	@grep -E '^reset_paths: rst_.* reaches [0-9]+ outputs' $(LOGS_D)/reset_paths_22.log
	@grep -q '^RESET PATHS FAIL' $(LOGS_D)/reset_paths_22.log || { echo "reset_paths did not end with its verdict"; exit 1; }
	@echo "reset_paths failed release 2.2's netlist, as it must"

# METAL REVISION TIES
# Both ties of every metal revision bit in the routed netlist, with the loads on the
# tie of revision 0. A copy without one tie-high must fail.
revision-ties-d: $(BUILD_D)/final.odb scripts/revision_ties.py
	python3 scripts/revision_ties.py $(BUILD_D)/final.v 0

test-revision-ties-d: $(BUILD_D)/final.odb scripts/revision_ties.py
	@mkdir -p $(LOGS_D)
	@grep -v 'u_metal_revision.g_bit\[3\].u_tie_high' $(BUILD_D)/final.v > $(LOGS_D)/tie_missing.v
	@if python3 scripts/revision_ties.py $(LOGS_D)/tie_missing.v 0 > $(LOGS_D)/tie_missing.log 2>&1; then \
	  echo "revision_ties passed a missing tie"; exit 1; fi
	@grep "^MISS  bit 3: tie-high missing" $(LOGS_D)/tie_missing.log
	@echo "revision_ties failed the missing tie, as it must"

# TRIAL METAL REVISION
# The release's routed layout with the ID's metal revision field at 1 (0x464C_4401):
# each changed bit's loads move from its tie-low cell to its tie-high cell, and only
# those nets are routed again, by release 2.2's route and check steps. Not a release.
BUILD_DREV = build/$(D_NAME)_rev1
LAYOUT_DREV = env RESULTS=$(BUILD_DREV) $(LAYOUT)

.PHONY: revision-d netlist-changes-revision-d test-netlist-changes-revision-d frozen-revision-d

$(BUILD_DREV)/final.gds: $(BUILD_D)/final.gds flow/d/metal_revision.tcl flow/c22/route.tcl flow/c22/final.tcl
	@mkdir -p $(BUILD_DREV)/logs
	@echo "revision: $(BUILD_DREV)/logs"
	@env METAL_REVISION=1 REVISION_START=$(BUILD_D) $(LAYOUT_DREV) flow/d/metal_revision.tcl > $(BUILD_DREV)/logs/eco.log 2>&1 || \
	  { tail -20 $(BUILD_DREV)/logs/eco.log; exit 1; }
	@grep '^metal revision:' $(BUILD_DREV)/logs/eco.log
	@env STAGE=flow/c22/route.tcl $(LAYOUT_DREV) flow/d/stage.tcl > $(BUILD_DREV)/logs/route.log 2>&1 || \
	  { tail -20 $(BUILD_DREV)/logs/route.log; exit 1; }
	@grep '^route:' $(BUILD_DREV)/logs/route.log
	@env STAGE=flow/c22/final.tcl $(LAYOUT_DREV) flow/d/stage.tcl > $(BUILD_DREV)/logs/final.log 2>&1 || \
	  { tail -20 $(BUILD_DREV)/logs/final.log; exit 1; }
	@grep -E '^final[ :]' $(BUILD_DREV)/logs/final.log
	@python3 scripts/revision_ties.py $(BUILD_DREV)/final.v 1 > $(BUILD_DREV)/logs/ties.log || { cat $(BUILD_DREV)/logs/ties.log; exit 1; }
	@tail -1 $(BUILD_DREV)/logs/ties.log
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_DREV)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_DREV) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_DREV) tclsh flow/layouts.tcl) > $(BUILD_DREV)/logs/gds.log 2>&1

revision-d: $(BUILD_DREV)/final.gds

# Pin by pin against the release's routed netlist. A copy with one other gate's inputs
# swapped must fail.
netlist-changes-revision-d: $(BUILD_DREV)/final.gds scripts/netlist_diff.py
	@python3 scripts/netlist_diff.py --revision $(BUILD_D)/final.v $(BUILD_DREV)/final.v > $(BUILD_DREV)/netlist_changes.txt; \
	  status=$$?; cat $(BUILD_DREV)/netlist_changes.txt; exit $$status

test-netlist-changes-revision-d: $(BUILD_DREV)/final.gds scripts/netlist_diff.py
	@perl -0pe 's/(sg13g2_nand2_1 \S+ \(\.Y\(\S+\),\s*\.A\()([^)]*)(\),\s*\.B\()([^)]*)(\))/$$1$$4$$3$$2$$5/' \
	  $(BUILD_DREV)/final.v > $(BUILD_DREV)/logs/swapped_inputs.v
	@! cmp -s $(BUILD_DREV)/final.v $(BUILD_DREV)/logs/swapped_inputs.v || { echo "the case swapped nothing"; exit 1; }
	@if python3 scripts/netlist_diff.py --revision $(BUILD_D)/final.v $(BUILD_DREV)/logs/swapped_inputs.v > $(BUILD_DREV)/logs/swapped_inputs.log 2>&1; then \
	  echo "netlist_diff passed swapped inputs"; exit 1; fi
	@grep "^MISS" $(BUILD_DREV)/logs/swapped_inputs.log | head -2
	@echo "netlist_diff failed the swapped inputs, as it must"

# Sign-off's frozen check holds the base layers, tree, pins and outline of the release.
frozen-revision-d: $(BUILD_DREV)/final.gds
	signoff run signoff/anteater_d_rev1.toml -j $(SIGNOFF_THREADS) --only frozen --out build/signoff/$(D_NAME)_rev1

# SIGN-OFF
SIGNOFF_D = signoff/anteater_d.toml
SIGNOFF_RUN_D ?= build/signoff/$(D_NAME)
PERIOD_NS_D = 6.734

slack-d: $(BUILD_D)/final.gds $(BUILD_C22)/final.gds
	signoff run $(SIGNOFF_D) -j $(SIGNOFF_THREADS) --only slack,electrical --out build/signoff/$(D_NAME)_slack

power-duty-d: $(BUILD_D)/final.gds
	signoff run $(SIGNOFF_D) -j $(SIGNOFF_THREADS) -D workload=duty --only power --out build/signoff/$(D_NAME)_duty

extra-drc-d: $(BUILD_D)/final.gds
	signoff run signoff/anteater_d_extra_drc.toml -j $(SIGNOFF_THREADS) --only drc --out build/signoff/$(D_NAME)_extra_drc

# Each runs even when another fails. The function checks take release 3.5's copy.
OWN_CHECKS_D = bench-35 bench-35-140 unit-regs-35 test-unit-regs-32 unit-model-35 xreset-35 test-xreset-35 test-mends-32 test-mends-33 test-mends-34 \
  test-mends-35 \
  bench-netlist-d xreset-netlist-d test-xreset-response equivalence-d frame-d test-frame-d paths-d test-paths-d \
  reset-paths-d test-reset-paths-d \
  revision-ties-d test-revision-ties-d spare-cells-d test-spare-cells-d pin-order-d test-pin-order-d \
  check-floorplan-d test-check-floorplan-d layout-targets-d test-layout-targets-d hold-margin-d test-hold-margin-d \
  test-feed-points-c transition-d test-transition-d scan-shift-d test-scan-shift-d free-sinks-d test-free-sinks-d \
  gate-enables-d test-gate-enables-d revision-d netlist-changes-revision-d test-netlist-changes-revision-d frozen-revision-d

own-checks-d: $(BUILD_D)/final.gds
	@failed=0; \
	for check in $(OWN_CHECKS_D); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	test $$failed = 0

# The release's sign-off: releases 2.1 and 2.2 built for the frozen check, stepping D
# with --record, then every own check and the duty run's power, each even when
# another fails.
signoff-d: $(BUILD_D)/final.gds $(BUILD_D)/synth/synth.v $(BUILD_C22)/final.gds
	@failed=0; \
	signoff run $(SIGNOFF_D) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_RUN_D) || failed=1; \
	$(MAKE) -k own-checks-d || failed=1; \
	$(MAKE) power-duty-d || failed=1; \
	test $$failed = 0

# HAND-OFF
# The folder takes the parasitics and verdict of make signoff's run of the release, or
# of a --release run of the same build. Its timing views are at 148.5 MHz, and those in
# grade_140 at 140 MHz, from stepping C's functional constraints on the same layout.
HANDOFF_RUN_D ?= $(SIGNOFF_RUN_D)
SDC_140_D = constraints/func_b.sdc

handoff-d: $(BUILD_D)/final.gds flow/handoff.tcl scripts/handoff_manifest.py
	$(call handoff,$(BUILD_D),$(HANDOFF_RUN_D),$(SDC_D),$(SDC_SHIFT_D))
	@grade=$(BUILD_D)/handoff/grade_140; mkdir -p $$grade; \
	cp $(BUILD_D)/handoff/anteater.odb $(BUILD_D)/handoff/anteater_*.spef $$grade; \
	for corner in all slow typ fast; do \
	  echo "handoff func $$corner at 140 MHz: $(LOGS_D)/handoff_140_$$corner.log"; \
	  env RESULTS=$(BUILD_D) HANDOFF_OUT=$$grade HANDOFF_MODE=func HANDOFF_CORNER=$$corner HANDOFF_FUNC_SDC=$(SDC_140_D) \
	    HANDOFF_SHIFT_SDC=$(SDC_SHIFT_D) $(LAYOUT) flow/handoff.tcl > $(LOGS_D)/handoff_140_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS_D)/handoff_140_$$corner.log; exit 1; }; \
	done; \
	rm -f $$grade/anteater.odb $$grade/anteater_*.spef $$grade/anteater.lef
	@mkdir -p $(BUILD_D)/handoff/eco
	cp $(BUILD_D)/scan_chains.txt $(BUILD_D)/spare_cells.txt $(BUILD_D)/handoff
	cp $(RELEASE_35_PATCH) flow/d/metal_revision.tcl $(BUILD_D)/handoff/eco
	grep -E '^eco:' $(LOGS_D)/eco.log > $(BUILD_D)/handoff/eco/eco_summary.txt
	$(call manifest,$(BUILD_D),$(HANDOFF_RUN_D),D)

handoff-records-d:
	@$(MAKE) --no-print-directory handoff-records HANDOFF_RECORDS="$(BUILD_D)"

# The release's sign-off is stepping D's.
signoff: signoff-d

.DEFAULT_GOAL := $(goal_before_d)
