# RELEASE 3.4
# Stepping D's function from release 3.4: the main line with eco/release_3.4.patch
# applied, which holds the changes of releases 3.0, 3.2, 3.3 and 3.4. Each target X-34
# runs release 3.0's X-30 on that copy, in folders of its own.
goal_before_34 := $(.DEFAULT_GOAL)
RELEASE_34 = build/release_3.4
RELEASE_34_PATCH = eco/release_3.4.patch
RTL_LIST_34 = $(RELEASE_34)/rtl/files.f
MEND_TESTS_34 = epoch_round
BENCH_TESTS_34 = $(BENCH_TESTS_33) $(MEND_TESTS_34)
AS_34 = RELEASE_30=$(RELEASE_34) RELEASE_30_PATCH=$(RELEASE_34_PATCH) RELEASE_30_NAME=3.4 TREE_30=build/tree_3.4 \
  PATCH_LINKS_30=build/patch_3.4 BENCH_DIR_30=build/bench_3.4 XRESET_DIR_30=build/xreset_3.4 UNIT_DIR_30=build/unit_3.4 \
  BENCH_TESTS_30="$(BENCH_TESTS_34)"
TARGETS_34 = release-34 tree-34 patch-34 bench-34 bench-34-140 xreset-34 test-xreset-34 unit-regs-34 unit-model-34

.PHONY: $(TARGETS_34) test-mends-34

ifneq ($(RELEASE_30),$(RELEASE_34))
$(TARGETS_34):
	@$(MAKE) --no-print-directory $(subst -34,-30,$@) $(AS_34)

$(RTL_LIST_34): $(RELEASE_34_PATCH) FORCE
	@$(MAKE) --no-print-directory release-30 $(AS_34)

# TESTS OF 3.4 ON RTL 3.3
# Release 3.4's bench and model with release 3.3's RTL. Passes only when the test that
# release 3.4 added fails there on its own check.
MEND_SIGNS_34 = epoch_round) sign='epoch round, frame 19';;

test-mends-34: $(RTL_LIST_33) $(RTL_LIST_34)
	$(call test_mends,34,build/mends_3.3,$(RELEASE_33),3.3)
endif

.DEFAULT_GOAL := $(goal_before_34)
