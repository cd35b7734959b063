# RELEASE 3.0
# Stepping D's function, release 2.2's with clk_core at 148.5 MHz and an ID of
# 0x464C_4400. Its sources are the main line with eco/release_3.0.patch applied, and
# each target X-30 runs on that copy what X or X-22 runs on theirs.
goal_before_30 := $(.DEFAULT_GOAL)
RELEASE_30 = build/release_3.0
RELEASE_30_PATCH = eco/release_3.0.patch
RTL_LIST_30 = $(RELEASE_30)/rtl/files.f
rtl_files_30 = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_30) 2> /dev/null)
PERIOD_NS_30 = 6.734
BENCH_DIR_30 = build/bench_3.0
XRESET_DIR_30 = build/xreset_3.0
UNIT_DIR_30 = build/unit_3.0
RELEASE_30_NAME = 3.0

.PHONY: release-30 tree-30 patch-30 bench-30 bench-30-140 xreset-30 test-xreset-30 unit-regs-30 test-unit-regs-30 \
  unit-model-30

release-30: $(RTL_LIST_30)

$(RTL_LIST_30): $(RELEASE_30_PATCH) FORCE
	$(call release_forward,$(RELEASE_30),$(RELEASE_30_PATCH),$(RELEASE_30_NAME))

# PATCH
# RTL 3.0 is edited in a tree of rtl, tb and model that keeps the main line's paths.
# tree-30 makes the tree from the patch and never overwrites one. patch-30 writes the
# patch again as the tree's diff -ruN against the main line, without the file dates.
TREE_30 ?= build/tree_3.0
PATCH_LINKS_30 = build/patch_3.0

tree-30:
	@test ! -e $(TREE_30) || { echo "tree-30: $(TREE_30) exists, remove it first"; exit 1; }
	@mkdir -p $(TREE_30)
	@cp -r rtl tb model $(TREE_30)
	patch -s -F 0 --no-backup-if-mismatch -p1 -d $(TREE_30) < $(RELEASE_30_PATCH)

patch-30:
	@test -f $(TREE_30)/rtl/files.f || { echo "patch-30: no tree in $(TREE_30), see tree-30"; exit 1; }
	@rm -rf $(PATCH_LINKS_30); mkdir -p $(PATCH_LINKS_30)
	@ln -s $(CURDIR) $(PATCH_LINKS_30)/a; ln -s $(abspath $(TREE_30)) $(PATCH_LINKS_30)/b
	cd $(PATCH_LINKS_30) && for folder in model rtl tb; do diff -ruN a/$$folder b/$$folder; test $$? -le 1 || exit 1; done > diff.txt
	@sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(PATCH_LINKS_30)/diff.txt > $(RELEASE_30_PATCH)
	@echo "patch-30: $$(grep -c '^diff ' $(RELEASE_30_PATCH)) files changed against the main line"

# BENCH ON RTL 3.0
# The locked bench in both simulators at stepping D's clk_core period, and once more at
# the 140 MHz grade's.
BENCH_TESTS_30 = $(BENCH_TESTS_22)
BENCH_SOURCES_30 = $(RELEASE_30)/tb/bench.f $(wildcard $(RELEASE_30)/tb/*.sv) $(RELEASE_30)/model/anteater_model.sv \
  $(RTL_LIST_30) $(rtl_files_30)

bench-30: $(RTL_LIST_30)
	@$(MAKE) --no-print-directory bench BENCH_LIST=$(RELEASE_30)/tb/bench.f BENCH_DIR=$(BENCH_DIR_30) \
	  BENCH_TESTS="$(BENCH_TESTS_30)" BENCH_PERIOD_NS=$(PERIOD_NS_30) BENCH_SOURCES="$(BENCH_SOURCES_30)"

bench-30-140: $(RTL_LIST_30)
	@$(MAKE) --no-print-directory bench BENCH_LIST=$(RELEASE_30)/tb/bench.f BENCH_DIR=$(BENCH_DIR_30)_140 \
	  BENCH_TESTS="$(BENCH_TESTS_30)" BENCH_PERIOD_NS=7.142 BENCH_SOURCES="$(BENCH_SOURCES_30)"

# FOUR-STATE RESET ON RTL 3.0
# The copy's reset bench runs clk_core at 6.734 ns.
xreset-30: $(RTL_LIST_30)
	@$(MAKE) --no-print-directory xreset XRESET_LIST=$(RELEASE_30)/tb/xreset/xreset.f XRESET_DIR=$(XRESET_DIR_30)

# Runs release 3.0's reset bench on release 2.2's RTL, which reads 0x464C_4301. Passes
# only when that run exits non-zero, ends with XRESET FAIL and fails the ID read value
# alone.
test-xreset-30: $(RTL_LIST_30) $(RTL_LIST_22)
	@copy=$(XRESET_DIR_30)/rtl_2.2; rm -rf $$copy; mkdir -p $$copy/tb; \
	cp -r $(RELEASE_22)/rtl $$copy/rtl; cp -r $(RELEASE_30)/tb/xreset $$copy/tb/xreset; \
	sed -i 's|^$(RELEASE_22)/||' $$copy/rtl/files.f; sed -i 's|$(RELEASE_30)/||' $$copy/tb/xreset/xreset.f; \
	grep -q "BLOCK_ID = 32'h464C_4301;" $$copy/rtl/ahb_regs.sv && grep -q "ID_VALUE = 32'h464C_4400;" $$copy/tb/xreset/xreset_tb.sv || \
	  { echo 'test-xreset-30: FAIL, the case is not RTL 2.2 under the bench of $(RELEASE_30_NAME)'; exit 1; }; \
	log=$(XRESET_DIR_30)/rtl_2.2.log; start=$$(date +%s.%N); \
	(cd $$copy && $(XRESET_RUN)) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^xreset:' $$log; tail -n 1 $$log; printf 'exit %s, %.2f s\n' $$status $$seconds; \
	if test $$status != 0 && test "$$(tail -n 1 $$log)" = "XRESET FAIL" && \
	  grep -q '^xreset: ID read value failed at .*value 464c4301, expected 464c4400' $$log && \
	  ! grep '^xreset: .* failed at ' $$log | grep -qv '^xreset: ID read value failed at '; then \
	  echo 'test-xreset-30: PASS, the ID read of RTL 2.2 is caught'; \
	else \
	  echo 'test-xreset-30: FAIL, the ID read of RTL 2.2 was not caught alone'; exit 1; \
	fi

# UNIT BENCHES ON RTL 3.0
# As for release 2.2, each run takes the copy's list with its paths moved into the copy.
# The register bench runs at stepping D's clk_core period.
define unit_list_30
	@mkdir -p $(UNIT_DIR_30)
	@sed 's#^\(rtl\|tb\|model\)/#$(RELEASE_30)/\1/#' $(RELEASE_30)/tb/unit/$(1).f > $(UNIT_DIR_30)/$(1).f
endef

unit-regs-30: $(RTL_LIST_30)
	$(call unit_list_30,regs)
	$(call unit_regs,$(UNIT_DIR_30)/regs.f,$(UNIT_DIR_30),+period_ns=$(PERIOD_NS_30))

# Runs release 3.0's register bench on release 2.2's RTL. Passes only when both runs
# fail and every error they print is an ID read of 0x464C_4301.
test-unit-regs-30: $(RTL_LIST_30) $(RTL_LIST_22)
	@mkdir -p $(UNIT_DIR_30)/rtl_2.2
	@sed -e '/metal_revision/d' -e 's#^rtl/#$(RELEASE_22)/rtl/#' -e 's#^tb/#$(RELEASE_30)/tb/#' \
	  $(RELEASE_30)/tb/unit/regs.f > $(UNIT_DIR_30)/rtl_2.2/regs.f
	@if $(MAKE) --no-print-directory unit-regs UNIT_REGS_LIST=$(UNIT_DIR_30)/rtl_2.2/regs.f UNIT_DIR=$(UNIT_DIR_30)/rtl_2.2 \
	  UNIT_REGS_PLUSARGS=+period_ns=$(PERIOD_NS_30); then \
	  echo 'test-unit-regs-30: FAIL, RTL 2.2 passed the register bench of $(RELEASE_30_NAME)'; exit 1; fi
	@for log in $(UNIT_DIR_30)/rtl_2.2/regs_verilator.log $(UNIT_DIR_30)/rtl_2.2/regs_four-state.log; do \
	  grep -q '^ERROR at .*: reset value of register 0: read 464c4301 from 0000, expected 464c4400' $$log && \
	  ! grep '^ERROR at ' $$log | grep -qv -e 'register 0: read 464c4301' -e 'ID after an ERROR' || \
	  { echo "test-unit-regs-30: FAIL, $$log does not fail on the ID alone"; exit 1; }; \
	done
	@echo 'test-unit-regs-30: PASS, the ID of RTL 2.2 is caught in both runs'

unit-model-30: $(RTL_LIST_30)
	$(call unit_list_30,model)
	@start=$$(date +%s.%N); \
	$(call UNIT_RUN,$(UNIT_DIR_30)/model.f,tb_model) > $(UNIT_DIR_30)/model.log 2>&1; \
	$(call unit_verdict,$(UNIT_DIR_30)/model.log,tb_model)

.DEFAULT_GOAL := $(goal_before_30)
