# RELEASE 2.2
# A metal revision of release 2.1 that gives the ID register its fields and reads
# 0x464C_4301. Its sources are the main line with eco/release_2.2.patch applied, and
# each target X-22 runs on that copy what X or X-13 runs elsewhere.
goal_before_c22 := $(.DEFAULT_GOAL)
RELEASE_22 = build/release_2.2
RELEASE_22_PATCH = eco/release_2.2.patch
RTL_LIST_22 = $(RELEASE_22)/rtl/files.f
rtl_files_22 = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_22) 2> /dev/null)
BENCH_DIR_22 = build/bench_2.2
XRESET_DIR_22 = build/xreset_2.2
UNIT_DIR_22 = build/unit_2.2

.PHONY: release-22 bench-22 xreset-22 test-xreset-22 unit-regs-22 unit-model-22 function-c22

release-22: $(RTL_LIST_22)

$(RTL_LIST_22): $(RELEASE_22_PATCH) FORCE
	$(call release_forward,$(RELEASE_22),$(RELEASE_22_PATCH),2.2)

# BENCH AND FOUR-STATE RUNS ON RTL 2.2
BENCH_TESTS_22 = $(BENCH_TESTS_13)

bench-22: $(RTL_LIST_22)
	@$(MAKE) --no-print-directory bench BENCH_LIST=$(RELEASE_22)/tb/bench.f BENCH_DIR=$(BENCH_DIR_22) \
	  BENCH_TESTS="$(BENCH_TESTS_22)" BENCH_SOURCES="$(RELEASE_22)/tb/bench.f $(wildcard $(RELEASE_22)/tb/*.sv) $(RELEASE_22)/model/anteater_model.sv $(RTL_LIST_22) $(rtl_files_22)"

xreset-22: $(RTL_LIST_22)
	@$(MAKE) --no-print-directory xreset XRESET_LIST=$(RELEASE_22)/tb/xreset/xreset.f XRESET_DIR=$(XRESET_DIR_22)

# Runs release 2.2's reset bench on the main line's RTL, which still reads 0x464C_4101.
# Passes only when that run exits non-zero, ends with XRESET FAIL and fails the ID read
# value alone.
test-xreset-22: $(RTL_LIST_22)
	@copy=$(XRESET_DIR_22)/rtl_2.1; rm -rf $$copy; mkdir -p $$copy/tb; \
	cp -r rtl $$copy/rtl; cp -r $(RELEASE_22)/tb/xreset $$copy/tb/xreset; \
	sed -i 's|$(RELEASE_22)/||' $$copy/tb/xreset/xreset.f; \
	grep -q "BLOCK_ID = 32'h464C_4101;" $$copy/rtl/ahb_regs.sv && grep -q "ID_VALUE = 32'h464C_4301;" $$copy/tb/xreset/xreset_tb.sv || \
	  { echo 'test-xreset-22: FAIL, the case is not RTL 2.1 under the bench of 2.2'; exit 1; }; \
	log=$(XRESET_DIR_22)/rtl_2.1.log; start=$$(date +%s.%N); \
	(cd $$copy && $(XRESET_RUN)) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^xreset:' $$log; tail -n 1 $$log; printf 'exit %s, %.2f s\n' $$status $$seconds; \
	if test $$status != 0 && test "$$(tail -n 1 $$log)" = "XRESET FAIL" && \
	  grep -q '^xreset: ID read value failed at .*value 464c4101, expected 464c4301' $$log && \
	  ! grep '^xreset: .* failed at ' $$log | grep -qv '^xreset: ID read value failed at '; then \
	  echo 'test-xreset-22: PASS, the ID read of RTL 2.1 is caught'; \
	else \
	  echo 'test-xreset-22: FAIL, the ID read of RTL 2.1 was not caught alone'; exit 1; \
	fi

# UNIT BENCHES ON RTL 2.2
# The copy's unit lists name the main line's folders, so each run takes a list with
# its paths moved into the copy.
define unit_list_22
	@mkdir -p $(UNIT_DIR_22)
	@sed 's#^\(rtl\|tb\|model\)/#$(RELEASE_22)/\1/#' $(RELEASE_22)/tb/unit/$(1).f > $(UNIT_DIR_22)/$(1).f
endef

# The register bench drives scan_en low and its list carries the clock gates and the
# kit's cell models, so it runs in both simulators like the main line's.
unit-regs-22: $(RTL_LIST_22)
	$(call unit_list_22,regs)
	$(call unit_regs,$(UNIT_DIR_22)/regs.f,$(UNIT_DIR_22))

unit-model-22: $(RTL_LIST_22)
	$(call unit_list_22,model)
	@start=$$(date +%s.%N); \
	$(call UNIT_RUN,$(UNIT_DIR_22)/model.f,tb_model) > $(UNIT_DIR_22)/model.log 2>&1; \
	$(call unit_verdict,$(UNIT_DIR_22)/model.log,tb_model)

# The sign-off command's function checks on RTL 2.2. They need no layout.
function-c22: $(RTL_LIST_22)
	signoff run signoff/anteater_c22.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function_c22

# THE METAL CHANGE
# Release 2.1's routed database changed in the metal and via layers alone: the ID's
# read path is traced and the candidate values weighed, two spare gates are joined by
# a script, the change is proved against release 2.2's RTL, and only the changed nets
# are routed again. Each target X-c22 that has no rule here is stepping C's X-c on
# release 2.2's build, whose layout stages stand in for stepping C's.
BUILD_C22 = build/anteater_c22
STAMPS_C22 = $(BUILD_C22)/stamps
LOGS_C22 = $(BUILD_C22)/logs
ID_VALUE_22 = 0x464C4301
ID_CANDIDATES_22 = 0x464C4301:letter 0x464CC101:hex-digit 0x464C0301:number 0x464C4311:letter-and-base
SLOW_LIB_22 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LAYOUT_C22 = env RESULTS=$(BUILD_C22) $(LAYOUT)
C22_STAGES = -o $(BUILD_C22)/final.odb -o $(BUILD_C22)/synth/synth.v
C22 = C_NAME=anteater_c22 $(C22_STAGES)

.PHONY: id-trace-c22 synth-c22 eco-c22 route-c22 final-c22 gds-c22 equivalence-eco-c22 test-equivalence-c22 \
  netlist-changes-c22 test-netlist-changes-c22 spare-cells-c22 test-spare-cells-c22 bench-netlist-c22 \
  xreset-netlist-c22 own-checks-c22 signoff-2.2 signoff-c22 handoff-c22 handoff-records-c22 slack-c22 power-duty-c22 extra-drc-c22 signoff-2.1

define run_c22
	@mkdir -p $(LOGS_C22)
	@echo "$(1): $(LOGS_C22)/$(1).log"
	@$(2) > $(LOGS_C22)/$(1).log 2>&1 || { tail -30 $(LOGS_C22)/$(1).log; exit 1; }
endef

define stamp_c22
	@mkdir -p $(STAMPS_C22) $(LOGS_C22)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# The layout's own rules stand only in the top make, since stepping C's checks run on
# release 2.2's build through a make of stepping C's rules under its name.
ifneq ($(C_NAME),anteater_c22)
# READ PATH AND VALUE
# Each candidate's changed bits are traced on release 2.1's routed netlist to their
# heads and port chains, and the legs to the nearest spares are weighed on sign-off's
# slow parasitics. The chosen value's change is written for the change script.
$(STAMPS_C22)/id_trace.sum: $(BUILD_C21)/final.gds FORCE
	$(call stamp_c22,$(BUILD_C21)/final.v $(BUILD_C21)/final.def $(BUILD_C21)/signoff_slow.spef $(BUILD_C21)/spare_cells.txt scripts/id_trace.py)

$(BUILD_C22)/id_plan.tcl: $(STAMPS_C22)/id_trace.sum
	python3 scripts/id_trace.py $(BUILD_C21)/final.v $(BUILD_C21)/final.def $(BUILD_C21)/signoff_slow.spef \
	  $(BUILD_C21)/spare_cells.txt --lib $(SLOW_LIB_22) --candidates $(ID_CANDIDATES_22) \
	  --plan $(ID_VALUE_22) --plan-tcl $@ > $(BUILD_C22)/id_trace.txt || { tail -5 $(BUILD_C22)/id_trace.txt; exit 1; }
	@sed -n '/^candidates:/,$$p' $(BUILD_C22)/id_trace.txt

id-trace-c22: $(BUILD_C22)/id_plan.tcl

# SYNTHESIS OF RTL 2.2
# The proofs' reference.
$(STAMPS_C22)/synth.sum: $(RTL_LIST_22) FORCE
	$(call stamp_c22,$(RTL_LIST_22) $(rtl_files_22) $(SDC_C) constraints/func.sdc tools/synth.tcl flow/settings.tcl)

$(BUILD_C22)/synth/synth.v: SYNTH_OUT = $(BUILD_C22)/synth
$(BUILD_C22)/synth/synth.v: $(STAMPS_C22)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	$(call run_c22,synth,env RTL_FILES=$(RTL_LIST_22) SYNTH_SDC=$(SDC_C) SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE))

synth-c22: $(BUILD_C22)/synth/synth.v

# CHANGE
# Release 2.1's chains and spare list hold for the changed layout.
$(STAMPS_C22)/eco.sum: $(BUILD_C22)/id_plan.tcl FORCE
	$(call stamp_c22,$(BUILD_C21)/final.odb $(BUILD_C21)/scan_chains.txt $(BUILD_C21)/spare_cells.txt $< flow/c22/eco.tcl flow/c/settings.tcl flow/settings.tcl)

$(BUILD_C22)/eco.odb: $(STAMPS_C22)/eco.sum
	$(call run_c22,eco,env ECO_START=$(BUILD_C21) ID_PLAN=$(BUILD_C22)/id_plan.tcl $(LAYOUT_C22) flow/c22/eco.tcl)
	@grep '^id change:' $(LOGS_C22)/eco.log
	cp $(BUILD_C21)/scan_chains.txt $(BUILD_C21)/spare_cells.txt $(BUILD_C22)

eco-c22: $(BUILD_C22)/eco.odb

# The changed netlist against release 2.2's RTL, before the route. Release 2.1's
# routed netlist, which lacks the change, must fail the same proof.
$(STAMPS_C22)/equivalence.pass: $(BUILD_C22)/eco.odb $(BUILD_C22)/synth/synth.v
	$(call run_c22,equivalence,$(EQUIVALENCE) $(BUILD_C22)/equivalence $(BUILD_C22)/eco.v $(RTL_LIST_22) $(BUILD_C22)/synth/stages)
	@tail -1 $(LOGS_C22)/equivalence.log
	@touch $@

equivalence-eco-c22: $(STAMPS_C22)/equivalence.pass

test-equivalence-c22: $(BUILD_C21)/final.gds $(BUILD_C22)/synth/synth.v
	@mkdir -p $(LOGS_C22)
	@if $(EQUIVALENCE) $(BUILD_C22)/equivalence_c21 $(BUILD_C21)/final.v $(RTL_LIST_22) $(BUILD_C22)/synth/stages \
	  > $(LOGS_C22)/equivalence_c21.log 2>&1; then tail -5 $(LOGS_C22)/equivalence_c21.log; \
	  echo "release 2.1's netlist was proved equal to RTL 2.2"; exit 1; fi
	@tail -1 $(LOGS_C22)/equivalence_c21.log
	@echo "the proof failed release 2.1's netlist against RTL 2.2, as it must"

# ROUTE OF THE CHANGED NETS
$(STAMPS_C22)/route.sum: $(STAMPS_C22)/equivalence.pass FORCE
	$(call stamp_c22,$(BUILD_C22)/eco.odb $(BUILD_C22)/changed_nets.txt flow/c22/route.tcl flow/c/settings.tcl flow/settings.tcl)

$(BUILD_C22)/route.odb: $(STAMPS_C22)/route.sum
	$(call run_c22,route,$(LAYOUT_C22) flow/c22/route.tcl)
	@grep '^route:' $(LOGS_C22)/route.log

route-c22: $(BUILD_C22)/route.odb

# CHECKS AND EXTRACTION
$(STAMPS_C22)/final.sum: $(BUILD_C22)/route.odb FORCE
	$(call stamp_c22,$(BUILD_C22)/route.odb flow/c22/final.tcl flow/eco_steps.tcl $(timing_c))

$(BUILD_C22)/final.odb: $(STAMPS_C22)/final.sum
	$(call run_c22,final,$(LAYOUT_C22) flow/c22/final.tcl)
	@grep -E '^(final|free sinks)[ :]' $(LOGS_C22)/final.log

final-c22: $(BUILD_C22)/final.odb

$(BUILD_C22)/final.gds: $(BUILD_C22)/final.odb scripts/merge_gds.py flow/layouts.tcl
	$(call run_c22,gds,$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_C22)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_C22) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_C22) tclsh flow/layouts.tcl))

gds-c22: $(BUILD_C22)/final.gds
endif

# NETLIST CHANGES
# Pin by pin against release 2.1's routed netlist. A copy with one gate's inputs
# swapped outside the spares must fail.
netlist-changes-c22: $(BUILD_C22)/final.odb scripts/netlist_diff.py
	@python3 scripts/netlist_diff.py $(BUILD_C21)/final.v $(BUILD_C22)/final.v > $(BUILD_C22)/netlist_changes.txt; \
	  status=$$?; cat $(BUILD_C22)/netlist_changes.txt; exit $$status

test-netlist-changes-c22: $(BUILD_C22)/final.odb scripts/netlist_diff.py
	@perl -0pe 's/(sg13g2_nand2_1 \S+ \(\.Y\(\S+\),\s*\.A\()([^)]*)(\),\s*\.B\()([^)]*)(\))/$$1$$4$$3$$2$$5/' \
	  $(BUILD_C22)/final.v > $(LOGS_C22)/swapped_inputs.v
	@! cmp -s $(BUILD_C22)/final.v $(LOGS_C22)/swapped_inputs.v || { echo "the case swapped nothing"; exit 1; }
	@if python3 scripts/netlist_diff.py $(BUILD_C21)/final.v $(LOGS_C22)/swapped_inputs.v > $(LOGS_C22)/swapped_inputs.log 2>&1; then \
	  echo "netlist_diff passed swapped inputs"; exit 1; fi
	@grep "^MISS" $(LOGS_C22)/swapped_inputs.log | head -2
	@echo "netlist_diff failed the swapped inputs, as it must"

# SPARE CELLS
# Release 2.1's spare check, with the used spares listed.
spare-cells-c22: $(BUILD_C22)/final.odb
	env RESULTS=$(BUILD_C22) SPARE_USED=$(BUILD_C22)/spares_used.txt SPARE_STAGE=final $(LAYOUT) scripts/spare_cells.tcl

test-spare-cells-c22: $(BUILD_C22)/final.odb
	@mkdir -p $(LOGS_C22)
	@if env RESULTS=$(BUILD_C22) SPARE_STAGE=final $(LAYOUT) scripts/spare_cells.tcl > $(LOGS_C22)/spares_unlisted.log 2>&1; then \
	  echo "spare_cells passed used spares that were not listed"; exit 1; fi
	@grep "^MISS  spare cells u_reg_bridge: .*untied" $(LOGS_C22)/spares_unlisted.log || { tail -5 $(LOGS_C22)/spares_unlisted.log; exit 1; }
	@echo "spare_cells failed the used spares when they were not listed, as it must"

# BENCH AND RESET RUN ON THE NETLISTS
# Release 2.2's bench and reset bench, from its patched copy.
bench-netlist-c22: $(BUILD_C22)/synth/synth.v $(BUILD_C22)/final.odb $(RTL_LIST_22)
	@failed=0; for stage in synth final; do \
	  netlist=$(BUILD_C22)/$$stage.v; test $$stage = synth && netlist=$(BUILD_C22)/synth/synth.v; \
	  mkdir -p $(BUILD_C22)/bench_$$stage; \
	  sed "s|^-f $(RELEASE_22)/rtl/files.f|$$netlist|" $(RELEASE_22)/tb/bench.f > $(BUILD_C22)/bench_$$stage/bench.f; \
	  echo "bench on $$netlist"; \
	  $(MAKE) --no-print-directory $(BENCH_OWN_SIMULATOR) BENCH_LIST=$(BUILD_C22)/bench_$$stage/bench.f BENCH_DIR=$(BUILD_C22)/bench_$$stage || failed=1; \
	done; test $$failed = 0

xreset-netlist-c22: $(BUILD_C22)/synth/synth.v $(RTL_LIST_22)
	@mkdir -p $(BUILD_C22)/xreset
	sed 's|^tb/|$(RELEASE_22)/tb/|' tb/xreset/xreset_netlist.f > $(BUILD_C22)/xreset/xreset_netlist.f
	$(MAKE) --no-print-directory xreset-netlist XRESET_NETLIST=$(BUILD_C22)/synth/synth.v XRESET_DIR=$(BUILD_C22)/xreset \
	  XRESET_NETLIST_LIST=$(BUILD_C22)/xreset/xreset_netlist.f

# STEPPING C'S CHECKS
# Run on release 2.2's build, with its layout and synthesis taken as they stand.
%-c22:
	@$(MAKE) --no-print-directory $*-c $(C22)

# OWN CHECKS
# Each runs even when another fails. The floorplan and the placed netlist's proof are
# release 2.1's, whose base layers sign-off's frozen check holds, and the layout
# targets' failing cases need a placed database, so they run on release 2.1's.
OWN_CHECKS_C22 = id-trace-c22 equivalence-eco-c22 test-equivalence-c22 netlist-changes-c22 test-netlist-changes-c22 \
  spare-cells-c22 test-spare-cells-c22 bench-22 unit-regs-22 unit-model-22 bench-netlist-c22 xreset-22 test-xreset-22 \
  xreset-netlist-c22 test-xreset-response pin-order-c22 test-pin-order-c22 layout-targets-c22 test-layout-targets-c21 hold-margin-c22 \
  test-hold-margin-c22 test-feed-points-c transition-c22 test-transition-c22 scan-shift-c22 test-scan-shift-c22 \
  free-sinks-c22 test-free-sinks-c22 gate-enables-c22 test-gate-enables-c22 frame-c21

own-checks-c22: $(BUILD_C22)/final.gds
	@failed=0; \
	for check in $(OWN_CHECKS_C22); do $(MAKE) --no-print-directory $$check SIGNOFF_RUN_C=$(SIGNOFF_RUN_C22) || failed=1; done; \
	test $$failed = 0

# SIGN-OFF
SIGNOFF_C22 = signoff/anteater_c22.toml
SIGNOFF_RUN_C22 ?= build/signoff/anteater_c22

slack-c22: $(BUILD_C22)/final.gds
	signoff run $(SIGNOFF_C22) -j $(SIGNOFF_THREADS) --only slack,electrical --out build/signoff/anteater_c22_slack

power-duty-c22: $(BUILD_C22)/final.gds
	signoff run $(SIGNOFF_C22) -j $(SIGNOFF_THREADS) -D workload=duty --only power --out build/signoff/anteater_c22_duty

extra-drc-c22: $(BUILD_C22)/final.gds
	signoff run signoff/anteater_c22_extra_drc.toml -j $(SIGNOFF_THREADS) --only drc --out build/signoff/anteater_c22_extra_drc

# The release's sign-off: release 2.1 built, the change, anteater_c22 with --record,
# then every own check and the duty run's power, each even when another fails.
signoff-c22: $(BUILD_C22)/final.gds $(BUILD_C22)/synth/synth.v
	@failed=0; \
	signoff run $(SIGNOFF_C22) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_RUN_C22) || failed=1; \
	$(MAKE) -k own-checks-c22 || failed=1; \
	$(MAKE) power-duty-c22 || failed=1; \
	test $$failed = 0

# HAND-OFF
# The folder takes the parasitics and verdict of make signoff's run of release 2.2, or
# of a --release run of the same build, and carries the change's scripts and records.
HANDOFF_RUN_C22 ?= $(SIGNOFF_RUN_C22)

handoff-c22: $(BUILD_C22)/final.gds flow/handoff.tcl scripts/handoff_manifest.py
	$(call handoff,$(BUILD_C22),$(HANDOFF_RUN_C22),$(SDC_C),$(SDC_SHIFT_C))
	@mkdir -p $(BUILD_C22)/handoff/eco
	cp $(BUILD_C22)/scan_chains.txt $(BUILD_C22)/handoff
	cp $(RELEASE_22_PATCH) flow/c22/eco.tcl flow/c22/route.tcl $(BUILD_C22)/id_plan.tcl $(BUILD_C22)/id_trace.txt \
	  $(BUILD_C22)/netlist_changes.txt $(BUILD_C22)/handoff/eco
	grep -hE '^(id change|route):' $(LOGS_C22)/eco.log $(LOGS_C22)/route.log > $(BUILD_C22)/handoff/eco/eco_summary.txt
	$(call manifest,$(BUILD_C22),$(HANDOFF_RUN_C22),C)

handoff-records-c22:
	@$(MAKE) --no-print-directory handoff-records HANDOFF_RECORDS="$(BUILD_C22)"

# Release 2.2 signs off alone by signoff-2.2, and release 2.1 in build/anteater_c21,
# whose routed layout is the start of release 2.2's.
signoff-2.2: signoff-c22

signoff-2.1: signoff-c21

# Release 2.1's layout comes from its own build, unless this is that build.
ifneq ($(C_NAME),anteater_c21)
$(BUILD_C21)/final.gds: FORCE
	@$(MAKE) --no-print-directory gds-c21
endif

.DEFAULT_GOAL := $(goal_before_c22)
