# RELEASE 2.2
# A metal revision of release 2.1 that gives the ID register its fields and reads
# 0x464C_4301. Its sources are the main line with eco/release_2.2.patch applied, and
# each target X-22 runs on that copy what X or X-13 runs elsewhere.
goal_before_c22 := $(.DEFAULT_GOAL)
RELEASE_22 = build/release_2.2
RELEASE_22_PATCH = eco/release_2.2.patch
RTL_LIST_22 = $(RELEASE_22)/rtl/files.f
rtl_files_22 = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_22))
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
# its paths moved into the copy. A run passes on exit 0 with BENCH PASS and no BENCH FAIL.
define unit_list_22
	@mkdir -p $(UNIT_DIR_22)
	@sed 's#^\(rtl\|tb\|model\)/#$(RELEASE_22)/\1/#' $(RELEASE_22)/tb/unit/$(1).f > $(UNIT_DIR_22)/$(1).f
endef

define unit_verdict_22
status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); failed=0; \
$(call bench_verdict,$(UNIT_DIR_22)/$(1).log); test $$status = 0 || { verdict=FAIL; failed=1; }; \
grep -E '^[0-9]+ checks' $(UNIT_DIR_22)/$(1).log | tail -n 1; \
printf '%-12s %s, exit %s, %.2f s\n' tb_$(1) $$verdict $$status $$seconds; \
test $$failed = 0
endef

# The register bench predates release 2.0. Its list lacks the clock gates and the kit's
# gating cell, which are added here, and it leaves scan_en open on ahb_regs and
# reg_bridge. It runs in Verilator, where the open input reads 0, because in the
# four-state simulator it floats and the registers' reset values already fail.
UNIT_REGS_GATES_22 = +define+FUNCTIONAL $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(RELEASE_22)/rtl/clock_gate.sv

unit-regs-22: $(RTL_LIST_22)
	$(call unit_list_22,regs)
	@printf '%s\n' $(UNIT_REGS_GATES_22) >> $(UNIT_DIR_22)/regs.f
	@$(call UNIT_BUILD_VERILATOR,$(UNIT_DIR_22)/regs.f,tb_regs,$(UNIT_DIR_22)/regs_obj) > $(UNIT_DIR_22)/regs_build.log 2>&1 || \
	  { tail -20 $(UNIT_DIR_22)/regs_build.log; echo 'tb_regs      FAIL, no build'; exit 1; }
	@start=$$(date +%s.%N); \
	$(BENCH_PIN) $(UNIT_DIR_22)/regs_obj/tb_regs > $(UNIT_DIR_22)/regs.log 2>&1; \
	$(call unit_verdict_22,regs)

unit-model-22: $(RTL_LIST_22)
	$(call unit_list_22,model)
	@start=$$(date +%s.%N); \
	$(call UNIT_RUN,$(UNIT_DIR_22)/model.f,tb_model) > $(UNIT_DIR_22)/model.log 2>&1; \
	$(call unit_verdict_22,model)

# The sign-off command's function checks on RTL 2.2. They need no layout.
function-c22: $(RTL_LIST_22)
	signoff run signoff/anteater_c22.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function_c22

.DEFAULT_GOAL := $(goal_before_c22)
