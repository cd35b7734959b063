# STEPPING C
goal_before_c := $(.DEFAULT_GOAL)
# A later release of stepping C builds through these rules under its own name, with the
# placement step of its own in C_FLOW and C_LAYOUT_ENV, and its own checks in
# C_OWN_CHECKS.
C_NAME ?= anteater_c
C_FLOW ?=
C_LAYOUT_ENV ?=
C_OWN_CHECKS ?=
BUILD_C := build/$(C_NAME)
STAMPS_C := $(BUILD_C)/stamps
LOGS_C := $(BUILD_C)/logs
SIGNOFF_C ?= signoff/$(C_NAME).toml
SIGNOFF_C_LIMITS = signoff/$(C_NAME).limits.toml
SDC_C = constraints/func_b.sdc
SDC_SHIFT_C = constraints/shift_b.sdc
RTL_LIST_C = rtl/files.f
LAYOUT_C = env RESULTS=$(BUILD_C) $(C_LAYOUT_ENV) $(LAYOUT)

rtl_files_c = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_C))
settings_c = flow/settings.tcl flow/c/settings.tcl flow/open.tcl
timing_c = $(settings_c) flow/corners.tcl flow/timing.tcl flow/c/timing.tcl $(SDC_C) constraints/func.sdc

.PHONY: signoff bench-netlist-c power-duty-c extra-drc-c routed-picture-c pin-order-reference pin-order-c test-pin-order-c handoff-c handoff-records-c xreset-netlist-c synth-c floorplan-c pdn-c place-c groute-c cts-c route-c final-c gds-c clocks-c \
  equivalence-c early-c slack-c check-floorplan-c test-check-floorplan-c layout-targets-c test-layout-targets-c \
  hold-margin-c test-hold-margin-c feed-points-c test-feed-points-c transition-c test-transition-c \
  scan-shift-c test-scan-shift-c free-sinks-c test-free-sinks-c gate-enables-c test-gate-enables-c congestion-c picture-c hold-buffers-c \
  own-checks-c ci-c signoff-c eco-c

synth-c: $(BUILD_C)/synth/synth.v
floorplan-c: $(BUILD_C)/floorplan.odb
pdn-c: $(BUILD_C)/pdn.odb
place-c: $(BUILD_C)/place.odb $(BUILD_C)/place.png
groute-c: $(BUILD_C)/groute.odb $(BUILD_C)/congestion.png
cts-c: $(BUILD_C)/cts.odb $(BUILD_C)/clocks_cts.txt
route-c: $(BUILD_C)/route.odb
eco-c: $(BUILD_C)/eco.odb
final-c: $(BUILD_C)/final.odb $(BUILD_C)/clocks_final.txt $(BUILD_C)/final.png
gds-c: $(BUILD_C)/final.gds
clocks-c: $(BUILD_C)/clocks_cts.txt $(BUILD_C)/clocks_final.txt
equivalence-c: $(STAMPS_C)/equivalence.pass
early-c: $(STAMPS_C)/early.pass

# Runs one step of stepping C with its log, and shows the log's end when it fails.
define run_c
	@mkdir -p $(LOGS_C)
	@echo "$(1): $(LOGS_C)/$(1).log"
	@$(2) > $(LOGS_C)/$(1).log 2>&1 || { tail -30 $(LOGS_C)/$(1).log; exit 1; }
endef

# SYNTHESIS
$(STAMPS_C)/synth.sum: FORCE
	@mkdir -p $(STAMPS_C) $(LOGS_C)
	$(call stamp,$(RTL_LIST_C) $(rtl_files_c) $(SDC_C) constraints/func.sdc tools/synth.tcl flow/settings.tcl)

$(BUILD_C)/synth/synth.v: SYNTH_OUT = $(BUILD_C)/synth
$(BUILD_C)/synth/synth.v: $(STAMPS_C)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	$(call run_c,synth,env RTL_FILES=$(RTL_LIST_C) SYNTH_SDC=$(SDC_C) SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE))
	@grep -E '^(cells|area|logic)' $(SYNTH_OUT)/synth_results.txt || true

# LAYOUT
# The settings and stage scripts stand in flow/c, so the flow inputs of the earlier
# releases stay as they are.
$(STAMPS_C)/floorplan.sum: $(BUILD_C)/synth/synth.v FORCE
	$(call stamp,$< flow/c/floorplan.tcl flow/c/pin_order.txt flow/scan_swap.tcl $(SDC_C) constraints/func.sdc $(settings_c))

$(BUILD_C)/floorplan.odb: $(STAMPS_C)/floorplan.sum
	$(call run_c,floorplan,$(LAYOUT_C) flow/c/floorplan.tcl)
	@grep -E '^(core|die|corridor|pins|scan swap):' $(LOGS_C)/floorplan.log

$(STAMPS_C)/pdn.sum: $(BUILD_C)/floorplan.odb FORCE
	$(call stamp,$< flow/c/pdn.tcl $(settings_c))

$(BUILD_C)/pdn.odb: $(STAMPS_C)/pdn.sum
	$(call run_c,pdn,$(LAYOUT_C) flow/c/pdn.tcl)

$(STAMPS_C)/place.sum: $(BUILD_C)/pdn.odb FORCE
	$(call stamp,$< flow/c/place.tcl $(C_FLOW) $(SDC_C) constraints/func.sdc $(settings_c))

$(BUILD_C)/place.odb: $(STAMPS_C)/place.sum
	$(call run_c,place,$(LAYOUT_C) flow/c/place.tcl)
	@grep -E '^(clock gates|pin channels|spare cells|worst slack|tns)' $(LOGS_C)/place.log

# Global routing of the placed design, to judge its congestion before the tree.
$(STAMPS_C)/groute.sum: $(BUILD_C)/place.odb FORCE
	$(call stamp,$< flow/c/groute.tcl $(SDC_C) constraints/func.sdc $(settings_c))

$(BUILD_C)/groute.odb: $(STAMPS_C)/groute.sum
	$(call run_c,groute,$(LAYOUT_C) flow/c/groute.tcl)
	@grep -E '^(wns|tns)|Total' $(LOGS_C)/groute.log | tail -4

# PICTURES
$(BUILD_C)/place.png: $(BUILD_C)/place.odb flow/picture.tcl
	$(call run_c,picture,env RESULTS=$(BUILD_C) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)

$(BUILD_C)/final.png: $(BUILD_C)/final.odb flow/picture.tcl
	$(call run_c,final_picture,env RESULTS=$(BUILD_C) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl)

# Over-capacity gcells of the placed design's global route, and of the route stage's
# after its repair, on the macros' outlines.
$(BUILD_C)/congestion.png: $(BUILD_C)/groute.odb scripts/congestion_map.py
	$(call run_c,congestion_map,$(PYTHON_EXE) scripts/congestion_map.py $(BUILD_C)/place.def $(BUILD_C)/congestion.rpt $@)

$(BUILD_C)/route_congestion.png: $(BUILD_C)/route.odb scripts/congestion_map.py
	$(call run_c,route_congestion_map,$(PYTHON_EXE) scripts/congestion_map.py $(BUILD_C)/groute_repaired.def $(BUILD_C)/route_congestion.rpt $@)

congestion-c: $(BUILD_C)/congestion.png $(BUILD_C)/route_congestion.png

# The README's picture of the routed design.
routed-picture-c: $(BUILD_C)/final.png
	convert $(BUILD_C)/final.png -resize 800x -colors 32 -strip PNG8:doc/images/$(patsubst anteater_%,routed_%,$(C_NAME)).png

# The placed design's cell outlines, small.
picture-c: $(BUILD_C)/place.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_C)/place.def $(BUILD_C)/layout.png \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_C) tclsh flow/views.tcl),--lef $(lef))

# CLOCK TREE
# Reserve sinks beside the control units' registers while the tree is built, taken out
# after it, then the SRAM branch, its lead, and repair.
$(STAMPS_C)/cts.sum: $(BUILD_C)/place.odb FORCE
	$(call stamp,$< flow/c/cts.tcl $(timing_c))

$(BUILD_C)/cts.odb: $(STAMPS_C)/cts.sum
	$(call run_c,cts,$(LAYOUT_C) flow/c/cts.tcl)
	@grep -E '^(reserve sinks|free sinks|cts (slow|fast)|cts: .*hold buffers|clk_core: SRAM lead)' $(LOGS_C)/cts.log

$(BUILD_C)/clocks_%.txt: $(BUILD_C)/%.odb scripts/clock_report.tcl flow/timing.tcl
	$(call run_c,clocks_$*,env CLOCK_STAGE=$* $(LAYOUT_C) scripts/clock_report.tcl)
	@sed -n '/^clock /,$$p' $(LOGS_C)/clocks_$*.log > $@
	@cat $@

# ROUTING
# Stops before detailed routing on overflow or a setup miss beyond the stage's limits.
$(STAMPS_C)/route.sum: $(BUILD_C)/cts.odb FORCE
	$(call stamp,$< flow/c/route.tcl $(timing_c))

$(BUILD_C)/route.odb: $(STAMPS_C)/route.sum
	$(call run_c,route,$(LAYOUT_C) flow/c/route.tcl)
	@grep -E '^(groute|repaired)[ :]' $(LOGS_C)/route.log

# ECO ON THE ROUTED LAYOUT
# The last setup, hold and limit misses, then the transition target, on sign-off's
# parasitics, each followed by a route of the changed nets.
$(STAMPS_C)/eco.sum: $(BUILD_C)/route.odb FORCE
	$(call stamp,$< flow/c/eco.tcl flow/eco_steps.tcl $(timing_c))

$(BUILD_C)/eco.odb: $(STAMPS_C)/eco.sum
	$(call run_c,eco,$(LAYOUT_C) flow/c/eco.tcl)
	@grep -E '^(start|routed|repaired|transition|eco)[ :]' $(LOGS_C)/eco.log

# FILL, CHECKS AND EXTRACTION
$(STAMPS_C)/final.sum: $(BUILD_C)/eco.odb FORCE
	$(call stamp,$< flow/c/final.tcl $(timing_c))

$(BUILD_C)/final.odb: $(STAMPS_C)/final.sum
	$(call run_c,final,$(LAYOUT_C) flow/c/final.tcl)
	@grep -E '^(final|free sinks)[ :]' $(LOGS_C)/final.log

# GDS
$(BUILD_C)/final.gds: $(BUILD_C)/final.odb scripts/merge_gds.py flow/layouts.tcl
	$(call run_c,gds,$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_C)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_C) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_C) tclsh flow/layouts.tcl))

# SIGN-OFF
# Between layouts only slack and electrical, in a folder of its own. The transition
# target reads this run's slow parasitics. A full run takes most of an hour.
SIGNOFF_RUN_C ?= build/signoff/$(C_NAME)_slack
DIE_LIMIT_C = 3600000

slack-c: $(BUILD_C)/final.gds
	signoff run $(SIGNOFF_C) -j $(SIGNOFF_THREADS) --only slack,electrical --out $(SIGNOFF_RUN_C)

# The duty run's power, and the kit's extra DRC rules, each in a folder of its own.
power-duty-c: $(BUILD_C)/final.gds
	signoff run $(SIGNOFF_C) -j $(SIGNOFF_THREADS) -D workload=duty --only power --out build/signoff/$(C_NAME)_duty

extra-drc-c: $(BUILD_C)/final.gds
	signoff run signoff/$(C_NAME)_extra_drc.toml -j $(SIGNOFF_THREADS) --only drc --out build/signoff/$(C_NAME)_extra_drc

# The release's sign-off: stepping C with --record, then every own check and the duty
# run's power, each even when another fails.
signoff-c: $(BUILD_C)/final.gds $(BUILD_C)/synth/synth.v
	@failed=0; \
	signoff run $(SIGNOFF_C) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/$(C_NAME) || failed=1; \
	$(MAKE) -k own-checks-c SIGNOFF_RUN_C=build/signoff/$(C_NAME) || failed=1; \
	$(MAKE) power-duty-c || failed=1; \
	test $$failed = 0

# HAND-OFF
# The folder takes the parasitics and verdict of a sign-off run of stepping C, by
# default make signoff's; a --release run of the same build serves too.
HANDOFF_RUN_C ?= build/signoff/$(C_NAME)

handoff-c: $(BUILD_C)/final.gds flow/handoff.tcl scripts/handoff_manifest.py
	$(call handoff,$(BUILD_C),$(HANDOFF_RUN_C),$(SDC_C),$(SDC_SHIFT_C))
	@mkdir -p $(BUILD_C)/handoff/eco
	cp $(BUILD_C)/scan_chains.txt $(BUILD_C)/handoff
	grep -E '^eco:' $(LOGS_C)/eco.log > $(BUILD_C)/handoff/eco/eco_summary.txt
	$(call manifest,$(BUILD_C),$(HANDOFF_RUN_C),C)

handoff-records-c:
	@$(MAKE) --no-print-directory handoff-records HANDOFF_RECORDS="$(BUILD_C)"

# PROOF AND EARLY CHECKS
# The placed netlist, scan chains stitched, proved equal to the RTL, and sign-off's
# constraint and tap checks on the placed DEF.
$(STAMPS_C)/equivalence.sum: $(BUILD_C)/place.odb FORCE
	$(call stamp,$(BUILD_C)/place.v $(RTL_LIST_C) $(rtl_files_c) tools/equivalence.sh)

$(STAMPS_C)/equivalence.pass: $(STAMPS_C)/equivalence.sum
	$(call run_c,equivalence,$(EQUIVALENCE) $(BUILD_C)/equivalence $(BUILD_C)/place.v $(RTL_LIST_C) $(BUILD_C)/synth/stages)
	@tail -1 $(LOGS_C)/equivalence.log
	@touch $@

$(STAMPS_C)/early.sum: $(BUILD_C)/place.odb FORCE
	$(call stamp,$(BUILD_C)/place.def $(SIGNOFF_C) $(SIGNOFF_C_LIMITS) signoff/anteater_block.toml signoff/anteater_c_feed.toml \
	  $(SDC_C) $(SDC_SHIFT_C) constraints/func.sdc constraints/shift.sdc)

$(STAMPS_C)/early.pass: $(STAMPS_C)/early.sum
	$(call run_c,early,signoff run $(SIGNOFF_C) -j $(SIGNOFF_THREADS) --early $(BUILD_C)/place.def --out $(BUILD_C)/early)
	@grep -E '^SIGNOFF' $(LOGS_C)/early.log
	@touch $@

# FLOORPLAN
# The floorplan check of stepping A and the die limit, on the placed DEF. The bad
# floorplan must fail the first, and the placed die the second under a limit below it.
check-floorplan-c: $(BUILD_C)/place.odb scripts/die_limit.py
	@failed=0; \
	env CHECK_DEF=$(BUILD_C)/place.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || failed=1; \
	python3 scripts/die_limit.py $(BUILD_C)/place.def --limit $(DIE_LIMIT_C) || failed=1; \
	test $$failed = 0

test-check-floorplan-c: $(BUILD_C)/place.odb scripts/die_limit.py
	@mkdir -p $(LOGS_C)
	@if env CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(LOGS_C)/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "^check_floorplan: [0-9]* misses" $(LOGS_C)/bad_floorplan.log || { tail -5 $(LOGS_C)/bad_floorplan.log; exit 1; }
	@if python3 scripts/die_limit.py $(BUILD_C)/place.def --limit 3000000 > $(LOGS_C)/die_over.log 2>&1; then \
	  echo "die_limit passed a die over its limit"; exit 1; fi
	@grep "^MISS  die" $(LOGS_C)/die_over.log || { tail -3 $(LOGS_C)/die_over.log; exit 1; }
	@if python3 scripts/die_limit.py $(BUILD_C)/absent.def --limit $(DIE_LIMIT_C) > $(LOGS_C)/die_absent.log 2>&1; then \
	  echo "die_limit passed a missing DEF"; exit 1; fi
	@echo "the floorplan checks failed every bad case, as they must"

# PIN ORDER
# Every signal pin on stepping A's edge, in stepping A's order. The reference file is
# written from release 1.0's routed DEF, and a copy of stepping C's DEF with two west
# pins swapped must fail.
pin-order-reference: $(BUILD)/final.odb scripts/pin_order.py
	python3 scripts/pin_order.py write $(BUILD)/final.def flow/c/pin_order.txt $(shell env RESULTS=$(BUILD) tclsh flow/views.tcl)

pin-order-c: $(BUILD_C)/final.odb scripts/pin_order.py
	python3 scripts/pin_order.py check $(BUILD_C)/final.def flow/c/pin_order.txt

test-pin-order-c: $(BUILD_C)/final.odb scripts/pin_order.py
	@mkdir -p $(LOGS_C)
	@sed -e 's/^    - la_tdata\[0\] + NET la_tdata\[0\] /    - SWAP + NET SWAP /' -e 's/^    - la_tdata\[1\] + NET la_tdata\[1\] /    - la_tdata[0] + NET la_tdata[0] /' \
	  -e 's/^    - SWAP + NET SWAP /    - la_tdata[1] + NET la_tdata[1] /' $(BUILD_C)/final.def > $(LOGS_C)/swapped_pins.def
	@if python3 scripts/pin_order.py check $(LOGS_C)/swapped_pins.def flow/c/pin_order.txt > $(LOGS_C)/swapped_pins.log 2>&1; then \
	  echo "pin_order passed two swapped pins"; exit 1; fi
	@grep "^MISS  west" $(LOGS_C)/swapped_pins.log || { tail -3 $(LOGS_C)/swapped_pins.log; exit 1; }
	@echo "pin_order failed the swapped pins, as it must"

# LAYOUT TARGETS
layout-targets-c: $(BUILD_C)/final.odb
	env LAYOUT_STAGE=final $(LAYOUT_C) scripts/layout_targets.tcl

test-layout-targets-c: $(BUILD_C)/final.odb tests/cases/hold_flood.tcl tests/cases/sram_late.tcl
	@mkdir -p $(LOGS_C)
	@if env LAYOUT_STAGE=place $(LAYOUT_C) scripts/layout_targets.tcl > $(LOGS_C)/targets_place.log 2>&1; then \
	  echo "layout_targets passed a design with no clock tree"; exit 1; fi
	@grep -q "^MISS  clock .*no clock tree" $(LOGS_C)/targets_place.log || { echo "no clock missed its tree"; exit 1; }
	@if env LAYOUT_STAGE=final LAYOUT_AMEND=tests/cases/sram_late.tcl $(LAYOUT_C) scripts/layout_targets.tcl > $(LOGS_C)/targets_sram_late.log 2>&1; then \
	  echo "layout_targets passed the SRAMs on a register leaf"; exit 1; fi
	@grep -q "^MISS  SRAM clock lead" $(LOGS_C)/targets_sram_late.log || { echo "the SRAM clock lead did not miss"; exit 1; }
	@if env LAYOUT_STAGE=place LAYOUT_AMEND=tests/cases/hold_flood.tcl $(LAYOUT_C) scripts/layout_targets.tcl > $(LOGS_C)/targets_flood.log 2>&1; then \
	  echo "layout_targets passed the hold buffer flood"; exit 1; fi
	@grep "^MISS  hold buffers" $(LOGS_C)/targets_flood.log || { tail -5 $(LOGS_C)/targets_flood.log; exit 1; }
	@echo "layout_targets failed every bad case, as it must"

# HOLD AT 60 PS
hold-margin-c: $(BUILD_C)/final.odb
	$(LAYOUT_C) scripts/hold_margin.tcl

test-hold-margin-c: $(BUILD_C)/final.odb
	@mkdir -p $(LOGS_C)
	@if env HOLD_UNCERTAINTY=0.5 $(LAYOUT_C) scripts/hold_margin.tcl > $(LOGS_C)/hold_flood.log 2>&1; then \
	  echo "hold_margin passed 0.5 ns of hold uncertainty"; exit 1; fi
	@grep -q "^hold_margin: [1-9][0-9]* endpoints below zero" $(LOGS_C)/hold_flood.log || { tail -5 $(LOGS_C)/hold_flood.log; exit 1; }
	@echo "hold_margin failed 0.5 ns of hold uncertainty, as it must"

# HOLD BUFFERS BY ENDPOINT
# Each hold buffer by the endpoints it serves, the delay cells by kind, and the clock
# skew on the shift paths. It is a report with no limit and so has no failing case. It
# fails only when it cannot read the stage or when its groups miss a buffer.
# HOLD_BUFFERS_LIST names a file that gets one line per shift path, with the capture
# and launch flops, the capture clock's arrival less the launch clock's at the fast
# corner in ns, the hold buffers on the path and the flops' distance in um.
HOLD_BUFFERS_STAGE ?= final

hold-buffers-c: $(BUILD_C)/$(HOLD_BUFFERS_STAGE).odb scripts/hold_buffers.tcl
	env HOLD_BUFFERS_STAGE=$(HOLD_BUFFERS_STAGE) $(if $(HOLD_BUFFERS_LIST),HOLD_BUFFERS_LIST=$(HOLD_BUFFERS_LIST)) $(LAYOUT_C) scripts/hold_buffers.tcl

# CHIP FEED POINTS
# Stepping C's outline differs from stepping A's, so its grid has feed points of its
# own. The file is committed, and sign-off reads it through the configuration.
feed-points-c: $(BUILD_C)/final.odb scripts/feed_points.py
	python3 scripts/feed_points.py $(BUILD_C)/final.def signoff/anteater_c_feed.toml

test-feed-points-c:
	@mkdir -p $(LOGS_C)
	@if python3 scripts/feed_points.py tests/cases/bad_floorplan.def $(LOGS_C)/bad_feed.toml > $(LOGS_C)/bad_feed.log 2>&1; then \
	  echo "feed_points passed a DEF with no grid"; exit 1; fi
	@if cmp -s signoff/anteater_c_feed.toml $(LOGS_C)/bad_feed.toml; then echo "the bad feed file equals the committed one"; exit 1; fi
	@cat $(LOGS_C)/bad_feed.log
	@echo "feed_points failed the DEF with no grid, as it must"

# TRANSITION TARGET
transition-c: $(BUILD_C)/final.odb scripts/transition_target.tcl
	env RESULTS=$(BUILD_C) SPEF=$(SIGNOFF_RUN_C)/parasitics/slow_1p08V_125C.spef $(LAYOUT) scripts/transition_target.tcl

test-transition-c: $(BUILD_C)/final.odb scripts/transition_target.tcl
	@mkdir -p $(LOGS_C)
	@env RESULTS=$(BUILD_C) SPEF=$(SIGNOFF_RUN_C)/parasitics/slow_1p08V_125C.spef TRANSITION_TARGET=0.50 \
	  $(LAYOUT) scripts/transition_target.tcl > $(LOGS_C)/transition_low.log 2>&1; status=$$?; tail -2 $(LOGS_C)/transition_low.log; \
	  if test $$status = 0 || ! grep -q '^TRANSITION FAIL$$' $(LOGS_C)/transition_low.log; then \
	  echo "the transition check did not fail stepping C against 0.50 ns"; exit 1; fi
	@echo "the transition check failed stepping C against 0.50 ns, as it must"

# SCAN SHIFT
scan-shift-c: $(BUILD_C)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD_C)/final.v SCAN_CHAINS=$(BUILD_C)/scan_chains.txt SCAN_DIR=$(BUILD_C)/scan

test-scan-shift-c: $(BUILD_C)/final.odb
	$(MAKE) --no-print-directory test-scan-shift SCAN_NETLIST=$(BUILD_C)/final.v SCAN_CHAINS=$(BUILD_C)/scan_chains.txt SCAN_DIR=$(BUILD_C)/scan

# FREE SINKS AND CLOCK GATES
# Free sinks by unit on ungated clk_core leaves, and the fanout of every tree level.
# The failing cases ask the predictor for more free sinks than its leaves can hold, and
# give it an empty leaf at the root's arrival.
FREE_SINKS_STAGE ?= final

free-sinks-c: $(BUILD_C)/$(FREE_SINKS_STAGE).odb scripts/free_sinks.tcl
	env FREE_SINKS_STAGE=$(FREE_SINKS_STAGE) $(LAYOUT_C) scripts/free_sinks.tcl

test-free-sinks-c: $(BUILD_C)/final.odb scripts/free_sinks.tcl
	@mkdir -p $(LOGS_C)
	@if env FREE_SINKS_REQUIRED="u_frame_ctrl 16 u_flash_predictor 1000" $(LAYOUT_C) scripts/free_sinks.tcl > $(LOGS_C)/free_sinks_short.log 2>&1; then \
	  echo "free_sinks passed a unit short of free sinks"; exit 1; fi
	@grep "^MISS  free sinks u_flash_predictor" $(LOGS_C)/free_sinks_short.log || { tail -5 $(LOGS_C)/free_sinks_short.log; exit 1; }
	@grep -q "^ok    free sinks u_frame_ctrl" $(LOGS_C)/free_sinks_short.log || { echo "frame control missed with it"; exit 1; }
	@if env FREE_SINKS_AMEND=tests/cases/free_leaf_early.tcl $(LAYOUT_C) scripts/free_sinks.tcl > $(LOGS_C)/free_sinks_early.log 2>&1; then \
	  echo "free_sinks passed a leaf ahead of every register"; exit 1; fi
	@grep "^MISS  free sinks u_flash_predictor: .*arrival range: no" $(LOGS_C)/free_sinks_early.log || { tail -5 $(LOGS_C)/free_sinks_early.log; exit 1; }
	@echo "free_sinks failed the short unit and the early leaf alone, as it must"

# The enable of every clock gate, setup at the slow corner and hold at the fast one.
gate-enables-c: $(BUILD_C)/final.odb scripts/gate_enables.tcl
	$(LAYOUT_C) scripts/gate_enables.tcl

# Held to a floor of 4 ns, which the slowest enable does not reach, the report must fail.
test-gate-enables-c: $(BUILD_C)/final.odb scripts/gate_enables.tcl
	@mkdir -p $(LOGS_C)
	@if env GATE_SLACK_FLOOR=4.0 $(LAYOUT_C) scripts/gate_enables.tcl > $(LOGS_C)/gate_floor.log 2>&1; then \
	  echo "gate_enables passed a floor above the worst enable"; exit 1; fi
	@grep "^gate_enables: .* [1-9][0-9]* checks below 4.000 ns" $(LOGS_C)/gate_floor.log || { tail -5 $(LOGS_C)/gate_floor.log; exit 1; }
	@echo "gate_enables failed the 4 ns floor, as it must"

# BENCH ON THE NETLISTS
# The locked bench in the project's simulator on the synthesized and the routed netlist,
# with the kit's cell and SRAM models. Sign-off's gatesim check runs both in Verilator.
BENCH_NETLISTS_C = synth final

bench-netlist-c: $(BUILD_C)/synth/synth.v $(BUILD_C)/final.odb
	@failed=0; for stage in $(BENCH_NETLISTS_C); do \
	  netlist=$(BUILD_C)/$$stage.v; test $$stage = synth && netlist=$(BUILD_C)/synth/synth.v; \
	  mkdir -p $(BUILD_C)/bench_$$stage; \
	  sed "s|^-f rtl/files.f|$$netlist|" tb/bench.f > $(BUILD_C)/bench_$$stage/bench.f; \
	  echo "bench on $$netlist"; \
	  $(MAKE) --no-print-directory $(BENCH_OWN_SIMULATOR) BENCH_LIST=$(BUILD_C)/bench_$$stage/bench.f BENCH_DIR=$(BUILD_C)/bench_$$stage || failed=1; \
	done; test $$failed = 0

# FOUR-STATE RESET RUN ON THE NETLIST
xreset-netlist-c: $(BUILD_C)/synth/synth.v
	$(MAKE) --no-print-directory xreset-netlist XRESET_NETLIST=$(BUILD_C)/synth/synth.v XRESET_DIR=$(BUILD_C)/xreset

# OWN CHECKS
# Each runs even when another fails. The bench and reset runs take the main line's RTL.
OWN_CHECKS_C = bench bench-netlist-c equivalence-13-20 test-equivalence-13-20 xreset test-xreset xreset-netlist-c test-xreset-response equivalence-c pin-order-c test-pin-order-c check-floorplan-c test-check-floorplan-c layout-targets-c test-layout-targets-c \
  hold-margin-c test-hold-margin-c test-feed-points-c transition-c test-transition-c scan-shift-c test-scan-shift-c \
  free-sinks-c test-free-sinks-c gate-enables-c test-gate-enables-c $(C_OWN_CHECKS)

own-checks-c: $(BUILD_C)/final.odb
	@failed=0; \
	for check in $(OWN_CHECKS_C); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	test $$failed = 0

# CONTINUOUS INTEGRATION
# Synthesis, placement, the placed netlist's proof, the floorplan check and the early
# sign-off checks of stepping C.
CI_STEPS_C = place-c equivalence-c check-floorplan-c test-check-floorplan-c early-c

ci-c: $(CI_STEPS_C)
	@echo "ci-c: $(words $(CI_STEPS_C)) passed, 0 failed"


# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(goal_before_c)
