# STEPPING D'S SPARE CELLS
# Release 2.1's check of every spare cell on stepping D's build, where it also holds each
# spare flop to an ungated leaf and a chain of its own clock, and wants a group within
# reach of each pass-through stage and of the register block. A copy with the
# pass-through's groups moved off their stages and one of their flops on a clk_core
# leaf must fail.
SPARE_STAGE ?= final
SPARE_CHECK_D = env RESULTS=$(BUILD_D) SPARE_STAGE=$(SPARE_STAGE) 'SPARE_SETTINGS=flow/d/settings.tcl flow/c21/settings.tcl' \
  $(LAYOUT) scripts/spare_cells.tcl

.PHONY: spare-cells-d test-spare-cells-d

spare-cells-d: $(BUILD_D)/$(SPARE_STAGE).odb
	$(SPARE_CHECK_D)

test-spare-cells-d: $(BUILD_D)/$(SPARE_STAGE).odb
	@mkdir -p $(LOGS_D)
	@if env SPARE_AMEND=tests/cases/spare_moved_d.tcl $(SPARE_CHECK_D) > $(LOGS_D)/spare_moved.log 2>&1; then \
	  echo "spare_cells passed the pass-through's groups off their stages and a clk_fs spare on clk_core"; exit 1; fi
	@for miss in 'spare reach u_fs_pipe.in_\*: ' 'spare reach u_fs_pipe.out_\*: ' \
	  'spare chains: .*u_fs_pipe.spare_1_flop_0 in chain 9 (clk_fs), clocked by clk_core' 'spare cells u_fs_pipe: '; do \
	  grep "^MISS  $$miss" $(LOGS_D)/spare_moved.log || { tail -5 $(LOGS_D)/spare_moved.log; echo "no miss for $$miss"; exit 1; }; done
	@echo "spare_cells failed the moved groups and the flop on clk_core, as it must"
