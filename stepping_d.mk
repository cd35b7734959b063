# STEPPING D, RELEASE 3.0
# clk_core at 148.5 MHz in stepping C's die, with spare flops on every clock. Its own
# floorplan step reads stepping C's floorplan and grid, and each other stage runs
# stepping C's script with stepping D's settings (flow/d/stage.tcl).
goal_before_d := $(.DEFAULT_GOAL)
D_NAME ?= anteater_d
BUILD_D = build/$(D_NAME)
STAMPS_D = $(BUILD_D)/stamps
LOGS_D = $(BUILD_D)/logs
RTL_LIST_D ?= $(RTL_LIST_30)
rtl_files_d = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST_D) 2> /dev/null)
SDC_D = constraints/func_d.sdc
SDC_SHIFT_D = constraints/shift_d.sdc
SPARE_STEP_D ?= flow/d/spares.tcl
LAYOUT_D = env RESULTS=$(BUILD_D) $(if $(SPARE_STEP_D),SPARE_CELLS=$(SPARE_STEP_D)) $(LAYOUT)
FRAME_C = $(BUILD_C21)/pdn.def
settings_d = flow/settings.tcl flow/c/settings.tcl flow/d/settings.tcl flow/open.tcl
timing_d = $(settings_d) flow/corners.tcl flow/timing.tcl flow/c/timing.tcl $(SDC_D)

.PHONY: synth-d floorplan-d pdn-d place-d groute-d cts-d route-d eco-d final-d gds-d

synth-d: $(BUILD_D)/synth/synth.v
floorplan-d: $(BUILD_D)/floorplan.odb
pdn-d: $(BUILD_D)/pdn.odb
place-d: $(BUILD_D)/place.odb
groute-d: $(BUILD_D)/groute.odb
cts-d: $(BUILD_D)/cts.odb
route-d: $(BUILD_D)/route.odb
eco-d: $(BUILD_D)/eco.odb
final-d: $(BUILD_D)/final.odb
gds-d: $(BUILD_D)/final.gds

define run_d
	@mkdir -p $(LOGS_D)
	@echo "$(1): $(LOGS_D)/$(1).log"
	@$(2) > $(LOGS_D)/$(1).log 2>&1 || { tail -30 $(LOGS_D)/$(1).log; exit 1; }
endef

define stamp_d
	@mkdir -p $(STAMPS_D) $(LOGS_D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# The layout's rules stand only in the top make, since stepping C's checks run on
# stepping D's build through a make of stepping C's rules under its name.
ifneq ($(C_NAME),$(D_NAME))
# SYNTHESIS
$(STAMPS_D)/synth.sum: $(RTL_LIST_D) FORCE
	$(call stamp_d,$(RTL_LIST_D) $(rtl_files_d) $(SDC_D) tools/synth.tcl flow/settings.tcl)

$(BUILD_D)/synth/synth.v: SYNTH_OUT = $(BUILD_D)/synth
$(BUILD_D)/synth/synth.v: $(STAMPS_D)/synth.sum
	@mkdir -p $(SYNTH_OUT)
	$(call run_d,synth,env RTL_FILES=$(RTL_LIST_D) SYNTH_SDC=$(SDC_D) SYNTH_OUT=$(SYNTH_OUT) SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE))
	@grep -E '^(cells|area|logic)' $(SYNTH_OUT)/synth_results.txt || true

# FLOORPLAN AND GRID
# Stepping C's floorplan and grid come from release 2.1's build, whose grid DEF equals
# release 2.0's (frame-c21).
$(STAMPS_D)/floorplan.sum: $(BUILD_D)/synth/synth.v $(FRAME_C) FORCE
	$(call stamp_d,$< $(FRAME_C) flow/d/floorplan.tcl flow/scan_swap.tcl $(SDC_D) $(settings_d))

$(BUILD_D)/floorplan.odb: $(STAMPS_D)/floorplan.sum
	$(call run_d,floorplan,env FRAME_DEF=$(FRAME_C) $(LAYOUT_D) flow/d/floorplan.tcl)
	@grep -E '^(frame|corridor|scan swap):' $(LOGS_D)/floorplan.log

# STAGES
# From placement on, each runs stepping C's script of the same name with stepping D's
# settings.
define stage_d
$(STAMPS_D)/$(1).sum: $(BUILD_D)/$(2).odb FORCE
	$$(call stamp_d,$$< flow/c/$(1).tcl flow/d/stage.tcl $(3) $$(timing_d))

$(BUILD_D)/$(1).odb: $(STAMPS_D)/$(1).sum
	$$(call run_d,$(1),env STAGE=$(1) $$(LAYOUT_D) flow/d/stage.tcl)
	@grep -E '$(4)' $(LOGS_D)/$(1).log || true
endef

$(STAMPS_D)/pdn.sum: $(BUILD_D)/floorplan.odb FORCE
	$(call stamp_d,$< flow/d/pdn.tcl $(settings_d))

$(BUILD_D)/pdn.odb: $(STAMPS_D)/pdn.sum
	$(call run_d,pdn,$(LAYOUT_D) flow/d/pdn.tcl)

$(eval $(call stage_d,place,pdn,$(SPARE_STEP_D) flow/c21/settings.tcl,^(clock gates|pin channels|spare cells|worst slack|tns)))
$(eval $(call stage_d,groute,place,,^(wns|tns)|Total))
$(eval $(call stage_d,cts,place,,^(reserve sinks|free sinks|cts (slow|fast)|cts: .*hold buffers|clk_core: SRAM lead)))
$(eval $(call stage_d,route,cts,,^(groute|repaired)[ :]))
$(eval $(call stage_d,eco,route,flow/eco_steps.tcl,^(start|routed|repaired|transition|eco)[ :]))
$(eval $(call stage_d,final,eco,,^(final|free sinks)[ :]))

$(BUILD_D)/final.gds: $(BUILD_D)/final.odb scripts/merge_gds.py flow/layouts.tcl
	$(call run_d,gds,$(PYTHON_EXE) scripts/merge_gds.py $(BUILD_D)/final.def $@ \
	  $(foreach lef,$(shell env RESULTS=$(BUILD_D) tclsh flow/views.tcl),--lef $(lef)) \
	  $(shell env RESULTS=$(BUILD_D) tclsh flow/layouts.tcl))
endif

.DEFAULT_GOAL := $(goal_before_d)
