# RELEASE 3.2
# Stepping D's function from release 3.2: the main line with eco/release_3.2.patch
# applied, which holds release 3.0's changes and those of 3.2. Each target X-32 runs
# release 3.0's X-30 on that copy, in folders of its own.
goal_before_32 := $(.DEFAULT_GOAL)
RELEASE_32 = build/release_3.2
RELEASE_32_PATCH = eco/release_3.2.patch
RTL_LIST_32 = $(RELEASE_32)/rtl/files.f
MEND_TESTS_32 = fresh_early three_flashes stamp_wrap reset_phase reused_half drain_frame short_restart
BENCH_TESTS_32 = $(BENCH_TESTS_22) $(MEND_TESTS_32)
AS_32 = RELEASE_30=$(RELEASE_32) RELEASE_30_PATCH=$(RELEASE_32_PATCH) RELEASE_30_NAME=3.2 TREE_30=build/tree_3.2 \
  PATCH_LINKS_30=build/patch_3.2 BENCH_DIR_30=build/bench_3.2 XRESET_DIR_30=build/xreset_3.2 UNIT_DIR_30=build/unit_3.2 \
  BENCH_TESTS_30="$(BENCH_TESTS_32)"
TARGETS_32 = release-32 tree-32 patch-32 bench-32 bench-32-140 xreset-32 test-xreset-32 unit-regs-32 test-unit-regs-32 \
  unit-model-32

.PHONY: $(TARGETS_32) test-mends-32 function-d

# The rules stand only in the top make, since each target runs release 3.0's rule under
# release 3.2's names.
ifneq ($(RELEASE_30),$(RELEASE_32))
$(TARGETS_32):
	@$(MAKE) --no-print-directory $(@:-32=-30) $(AS_32)

$(RTL_LIST_32): $(RELEASE_32_PATCH) FORCE
	@$(MAKE) --no-print-directory release-30 $(AS_32)

# TESTS OF 3.2 ON RTL 3.0
# Release 3.2's bench and model with release 3.0's RTL. Passes only when every test
# that release 3.2 added fails there.
MENDS_DIR_32 = build/mends_3.0

test-mends-32: $(RTL_LIST_30) $(RTL_LIST_32)
	@rm -rf $(MENDS_DIR_32); mkdir -p $(MENDS_DIR_32)
	@cp -r $(RELEASE_30)/rtl $(MENDS_DIR_32)/rtl; cp -r $(RELEASE_32)/tb $(RELEASE_32)/model $(MENDS_DIR_32)
	@sed -i 's|^$(RELEASE_30)/||' $(MENDS_DIR_32)/rtl/files.f
	@sed -i 's|$(RELEASE_32)/||' $(MENDS_DIR_32)/tb/bench.f
	@grep -q '^-f rtl/files.f$$' $(MENDS_DIR_32)/tb/bench.f || { echo 'test-mends-32: FAIL, bench.f names no RTL list'; exit 1; }
	@cd $(MENDS_DIR_32) && $(BENCH_PIN) $(VERILATOR) --binary --timing -Wno-fatal --top-module anteater_tb -f tb/bench.f \
	  -Mdir obj -o anteater_tb --build-jobs 4 > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@failed=0; for test in $(MEND_TESTS_32); do \
	  log=$(MENDS_DIR_32)/$$test.log; \
	  (cd $(MENDS_DIR_32) && $(BENCH_PIN) obj/anteater_tb +test=$$test +seed=$(BENCH_SEED) +period_ns=$(PERIOD_NS_30)) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$test: PASS on RTL 3.0, so it does not catch the fault"; failed=1; \
	  else \
	    echo "$$test: fails on RTL 3.0: $$(grep -m 1 -E 'BENCH FAIL|Error|error|failed' $$log | cut -c 1-150)"; \
	  fi; \
	done; \
	test $$failed = 0 && echo "test-mends-32: PASS, each of the $(words $(MEND_TESTS_32)) tests fails on RTL 3.0"

# The sign-off command's function checks on stepping D's RTL. They need no layout.
function-d: $(RTL_LIST_32)
	signoff run signoff/anteater_d.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function_d
endif

.DEFAULT_GOAL := $(goal_before_32)
