# RELEASE 3.5
# Stepping D's function from release 3.5: the main line with eco/release_3.5.patch
# applied, which holds the changes of releases 3.0, 3.2, 3.3, 3.4 and 3.5. Each target X-35
# runs release 3.0's X-30 on that copy, in folders of its own.
goal_before_35 := $(.DEFAULT_GOAL)
RELEASE_35 = build/release_3.5
RELEASE_35_PATCH = eco/release_3.5.patch
RTL_LIST_35 = $(RELEASE_35)/rtl/files.f
MEND_TESTS_35 = dropped_clear due_round
BENCH_TESTS_35 = $(BENCH_TESTS_34) $(MEND_TESTS_35)
AS_35 = RELEASE_30=$(RELEASE_35) RELEASE_30_PATCH=$(RELEASE_35_PATCH) RELEASE_30_NAME=3.5 TREE_30=build/tree_3.5 \
  PATCH_LINKS_30=build/patch_3.5 BENCH_DIR_30=build/bench_3.5 XRESET_DIR_30=build/xreset_3.5 UNIT_DIR_30=build/unit_3.5 \
  BENCH_TESTS_30="$(BENCH_TESTS_35)"
TARGETS_35 = release-35 tree-35 patch-35 bench-35 bench-35-140 xreset-35 test-xreset-35 unit-regs-35 unit-model-35

.PHONY: $(TARGETS_35) test-mends-35 function-d

ifneq ($(RELEASE_30),$(RELEASE_35))
$(TARGETS_35):
	@$(MAKE) --no-print-directory $(subst -35,-30,$@) $(AS_35)

$(RTL_LIST_35): $(RELEASE_35_PATCH) FORCE
	@$(MAKE) --no-print-directory release-30 $(AS_35)

# TESTS OF 3.5 ON RTL 3.4
# Release 3.5's bench and model with release 3.4's RTL. Passes only when the test that
# release 3.5 added fails there on its own check.
MEND_SIGNS_35 = dropped_clear) sign='dropped clear, frame 20';; due_round) sign='due round, frame 133';;

test-mends-35: $(RTL_LIST_34) $(RTL_LIST_35)
	$(call test_mends,35,build/mends_3.4,$(RELEASE_34),3.4)

# The sign-off command's function checks on stepping D's RTL. They need no layout.
function-d: $(RTL_LIST_35)
	signoff run signoff/anteater_d.toml -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function_d
endif

.DEFAULT_GOAL := $(goal_before_35)
