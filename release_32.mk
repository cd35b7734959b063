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
TARGETS_32 = release-32 tree-32 patch-32 bench-32 bench-32-140 xreset-32 test-xreset-32 unit-regs-32 unit-model-32

.PHONY: $(TARGETS_32) test-mends-32 test-unit-regs-32

# The rules stand only in the top make, since each target runs release 3.0's rule under
# release 3.2's names.
ifneq ($(RELEASE_30),$(RELEASE_32))
$(TARGETS_32):
	@$(MAKE) --no-print-directory $(subst -32,-30,$@) $(AS_32)

$(RTL_LIST_32): $(RELEASE_32_PATCH) FORCE
	@$(MAKE) --no-print-directory release-30 $(AS_32)

# TESTS OF 3.2 ON RTL 3.0
# Release 3.2's bench and model with release 3.0's RTL. Passes only when every test
# that release 3.2 added fails there, with its own check among the errors.
MENDS_DIR_32 = build/mends_3.0
MEND_SIGNS_32 = fresh_early) sign='fresh early, frame 6';; three_flashes) sign='three flashes, frame 7';; \
  stamp_wrap) sign='stamp wrap, frame 264';; reset_phase) sign='not at an edge';; \
  reused_half) sign='fit no single sweep';; drain_frame) sign='after fresh frame B';; \
  short_restart) sign='queue_never_starves';;

# $(1) the release, as 32, $(2) the folder, $(3) the older release's copy, $(4) its name
define test_mends
	@rm -rf $(2); mkdir -p $(2)
	@cp -r $(3)/rtl $(2)/rtl; cp -r $(RELEASE_$(1))/tb $(RELEASE_$(1))/model $(2)
	@sed -i 's|^$(3)/||' $(2)/rtl/files.f
	@sed -i 's|$(RELEASE_$(1))/||' $(2)/tb/bench.f
	@grep -q '^-f rtl/files.f$$' $(2)/tb/bench.f || { echo 'test-mends-$(1): FAIL, bench.f names no RTL list'; exit 1; }
	@cd $(2) && $(BENCH_PIN) $(VERILATOR) --binary --timing -Wno-fatal --top-module anteater_tb -f tb/bench.f \
	  -Mdir obj -o anteater_tb --build-jobs 4 > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@failed=0; for test in $(MEND_TESTS_$(1)); do \
	  sign=''; case $$test in $(MEND_SIGNS_$(1)) esac; \
	  test -n "$$sign" || { echo "$$test: no signature"; failed=1; continue; }; \
	  log=$(2)/$$test.log; \
	  (cd $(2) && $(BENCH_PIN) obj/anteater_tb +test=$$test +seed=$(BENCH_SEED) +error_limit=1000 \
	    +period_ns=$(PERIOD_NS_30)) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$test: PASS on RTL $(4), so it does not catch the fault"; failed=1; \
	  elif ! grep -F "$$sign" $$log | grep -qi error; then \
	    echo "$$test: fails on RTL $(4), but not on its own check ($$sign)"; failed=1; \
	  else \
	    echo "$$test: fails on RTL $(4): $$(grep -F "$$sign" $$log | grep -i -m 1 error | cut -c 1-160)"; \
	  fi; \
	done; \
	test $$failed = 0 && echo "test-mends-$(1): PASS, each of the $(words $(MEND_TESTS_$(1))) tests fails on RTL $(4) on its own check"
endef

test-mends-32: $(RTL_LIST_30) $(RTL_LIST_32)
	$(call test_mends,32,$(MENDS_DIR_32),$(RELEASE_30),3.0)

# Runs release 3.2's register bench on release 3.0's RTL, whose WINDOW resets to
# 0x0000_063C. Passes only when both runs fail and name that reset value.
test-unit-regs-32: $(RTL_LIST_30) $(RTL_LIST_32)
	@mkdir -p build/unit_3.2/rtl_3.0
	@sed -e 's#^rtl/#$(RELEASE_30)/rtl/#' -e 's#^tb/#$(RELEASE_32)/tb/#' $(RELEASE_32)/tb/unit/regs.f > build/unit_3.2/rtl_3.0/regs.f
	@if $(MAKE) --no-print-directory unit-regs UNIT_REGS_LIST=build/unit_3.2/rtl_3.0/regs.f UNIT_DIR=build/unit_3.2/rtl_3.0 \
	  UNIT_REGS_PLUSARGS=+period_ns=$(PERIOD_NS_30); then \
	  echo 'test-unit-regs-32: FAIL, RTL 3.0 passed the register bench of 3.2'; exit 1; fi
	@for log in build/unit_3.2/rtl_3.0/regs_verilator.log build/unit_3.2/rtl_3.0/regs_four-state.log; do \
	  grep -m 1 '^ERROR at .*read 0000063c from 0018, expected 0000073c' $$log || \
	  { echo "test-unit-regs-32: FAIL, $$log does not name WINDOW's reset value"; exit 1; }; \
	done
	@echo 'test-unit-regs-32: PASS, the WINDOW reset of RTL 3.0 is caught in both runs'

endif

.DEFAULT_GOAL := $(goal_before_32)
