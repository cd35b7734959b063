# RELEASE 3.3
# Stepping D's function from release 3.3: the main line with eco/release_3.3.patch
# applied, which holds the changes of releases 3.0, 3.2 and 3.3. Each target X-33 runs
# release 3.0's X-30 on that copy, in folders of its own.
goal_before_33 := $(.DEFAULT_GOAL)
RELEASE_33 = build/release_3.3
RELEASE_33_PATCH = eco/release_3.3.patch
RTL_LIST_33 = $(RELEASE_33)/rtl/files.f
MEND_TESTS_33 = old_grid old_grid_reset short_fresh
BENCH_TESTS_33 = $(BENCH_TESTS_32) $(MEND_TESTS_33) dirty_walk
AS_33 = RELEASE_30=$(RELEASE_33) RELEASE_30_PATCH=$(RELEASE_33_PATCH) RELEASE_30_NAME=3.3 TREE_30=build/tree_3.3 \
  PATCH_LINKS_30=build/patch_3.3 BENCH_DIR_30=build/bench_3.3 XRESET_DIR_30=build/xreset_3.3 UNIT_DIR_30=build/unit_3.3 \
  BENCH_TESTS_30="$(BENCH_TESTS_33)"
TARGETS_33 = release-33 tree-33 patch-33 bench-33 bench-33-140 xreset-33 test-xreset-33 unit-regs-33 unit-model-33

.PHONY: $(TARGETS_33) test-mends-33

ifneq ($(RELEASE_30),$(RELEASE_33))
$(TARGETS_33):
	@$(MAKE) --no-print-directory $(subst -33,-30,$@) $(AS_33)

$(RTL_LIST_33): $(RELEASE_33_PATCH) FORCE
	@$(MAKE) --no-print-directory release-30 $(AS_33)

# TESTS OF 3.3 ON RTL 3.2
# Release 3.3's bench and model with release 3.2's RTL. Passes only when the three tests
# that release 3.3 added fail there, each with its own check among the errors.
MEND_SIGNS_33 = old_grid) sign='old grid, frame 7';; old_grid_reset) sign='old grid at the reset thresholds, frame 14';; \
  short_fresh) sign='after short fresh frame';;

test-mends-33: $(RTL_LIST_32) $(RTL_LIST_33)
	$(call test_mends,33,build/mends_3.2,$(RELEASE_32),3.2)
endif

.DEFAULT_GOAL := $(goal_before_33)
