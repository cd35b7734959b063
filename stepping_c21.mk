# RELEASE 2.1
# Stepping C laid out again with spare cells, by stepping C's rules in a folder of its
# own: each target X-c21 is X-c for release 2.1, and release 2.0 keeps its own targets.
goal_before_c21 := $(.DEFAULT_GOAL)
BUILD_C21 = build/anteater_c21
SPARE_STEP_C21 = flow/c21/spares.tcl
OWN_CHECKS_C21 = spare-cells-c21 test-spare-cells-c21 frame-c21 test-frame-c21
C21 = C_NAME=anteater_c21 'C_FLOW=flow/c21/settings.tcl $(SPARE_STEP_C21)' C_LAYOUT_ENV=SPARE_CELLS=$(SPARE_STEP_C21) \
  'C_OWN_CHECKS=$(OWN_CHECKS_C21)'

.PHONY: signoff-2.0 spare-cells-c21 test-spare-cells-c21 frame-c21 test-frame-c21 spare-picture-c21

%-c21:
	@$(MAKE) --no-print-directory $*-c $(C21)

# SPARE CELLS
# Every spare cell where placement fixed it, gates on their ties with open outputs,
# flops on ungated, balanced clk_core leaves near their unit and in the chains, and the
# flops by unit against the plan. A copy with one flop moved and one gate input off its
# tie must fail.
SPARE_STAGE ?= final

spare-cells-c21: $(SPARE_STAGE)-c21
	env RESULTS=$(BUILD_C21) SPARE_STAGE=$(SPARE_STAGE) $(LAYOUT) scripts/spare_cells.tcl

test-spare-cells-c21: final-c21
	@mkdir -p $(BUILD_C21)/logs
	@if env RESULTS=$(BUILD_C21) SPARE_AMEND=tests/cases/spare_moved.tcl $(LAYOUT) scripts/spare_cells.tcl \
	  > $(BUILD_C21)/logs/spare_moved.log 2>&1; then echo "spare_cells passed a moved flop and an untied gate"; exit 1; fi
	@grep "^MISS  spare places: .* 1 moved" $(BUILD_C21)/logs/spare_moved.log || { tail -5 $(BUILD_C21)/logs/spare_moved.log; exit 1; }
	@grep "^MISS  spare cells u_frame_ctrl: .*untied" $(BUILD_C21)/logs/spare_moved.log || { tail -5 $(BUILD_C21)/logs/spare_moved.log; exit 1; }
	@echo "spare_cells failed the moved flop and the untied gate, as it must"

# The spare groups by unit on the routed die, control units red and the pixel path blue.
spare-picture-c21: final-c21 scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py $(BUILD_C21)/final.def $(BUILD_C21)/spare_cells.txt $(BUILD_C21)/spares.png \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_C21) tclsh flow/views.tcl),--lef $(lef))
	convert $(BUILD_C21)/spares.png -colors 16 -strip PNG8:doc/images/spares_c21.png

# RELEASE 2.0'S FLOORPLAN
# Release 2.1's floorplan and grid stage runs release 2.0's scripts on the same netlist,
# and its DEF must equal that of run 44, the clean build of release 2.0. Sign-off's
# frozen check then holds the routed layout's pins, outline and grid to that stage.
FRAME_20_SHA = 50a89a58b72445f32a8d007762ce1b140a4c0f3ee47810fa1a420dab60bcba17
FRAME_DEF ?= $(BUILD_C21)/pdn.def

frame-c21: pdn-c21
	@sha=$$(sha256sum $(FRAME_DEF) | cut -d' ' -f1); \
	if [ "$$sha" != "$(FRAME_20_SHA)" ]; then echo "MISS  frame: $(FRAME_DEF) is $$sha, release 2.0's is $(FRAME_20_SHA)"; exit 1; fi; \
	echo "ok    frame: $(FRAME_DEF) equals release 2.0's floorplan and grid, $$sha"

test-frame-c21: pdn-c21
	@mkdir -p $(BUILD_C21)/logs
	@awk '/^PINS/ { pins = 1 } pins && /USE SIGNAL/ { signal = 1 } signal && !moved && $$2 == "FIXED" { $$5 += 840; moved = 1 } { print }' \
	  $(BUILD_C21)/pdn.def > $(BUILD_C21)/logs/pin_moved.def
	@! cmp -s $(BUILD_C21)/pdn.def $(BUILD_C21)/logs/pin_moved.def || { echo "the case moved no pin"; exit 1; }
	@if $(MAKE) --no-print-directory frame-c21 FRAME_DEF=$(BUILD_C21)/logs/pin_moved.def > $(BUILD_C21)/logs/pin_moved.log 2>&1; then \
	  echo "frame passed a moved pin"; exit 1; fi
	@grep "^MISS  frame" $(BUILD_C21)/logs/pin_moved.log
	@echo "frame failed the moved pin, as it must"

# Release 2.0 builds and signs off alone in build/anteater_c.
signoff-2.0: signoff-c

.DEFAULT_GOAL := $(goal_before_c21)
