# SIMULATION
VERILATOR ?= verilator
POPPY ?= poppy
BENCH_PIN ?= taskset -c 0-3
BENCH_DIR ?= build/bench
BENCH_TESTS ?= workload duty reset_core reset_fab reset_fs reset_min pairing stamps tables raster random short_vblank vblank_zero
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 7.142
# A release's copy of the sources gives its own file list and sources.
BENCH_LIST ?= tb/bench.f
BENCH_SOURCES ?= tb/bench.f $(wildcard tb/*.sv) model/anteater_model.sv rtl/files.f $(shell cat rtl/files.f)

# A run passes when its log holds BENCH PASS and no BENCH FAIL. Each
# target runs every test, prints one line per test and fails at the end if
# any test failed.
define bench_verdict
if grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then verdict=PASS; else verdict=FAIL; failed=1; fi
endef

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator bench-poppy

$(BENCH_DIR)/verilator/obj/anteater_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	$(BENCH_PIN) $(VERILATOR) --binary --timing -Wno-fatal --top-module anteater_tb -f $(BENCH_LIST) \
	  -Mdir $(BENCH_DIR)/verilator/obj -o anteater_tb --build-jobs 4 > $(BENCH_DIR)/verilator/build.log 2>&1

bench-verilator: $(BENCH_DIR)/verilator/obj/anteater_tb
	@failed=0; rm -f $(BENCH_DIR)/verilator/summary.txt; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/verilator/$$test.log; start=$$(date +%s.%N); \
	  $(BENCH_PIN) $(BENCH_DIR)/verilator/obj/anteater_tb +test=$$test +seed=$(BENCH_SEED) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(call bench_verdict,$$log); \
	  printf '%-12s %s %6.2f s\n' $$test $$verdict $$seconds | tee -a $(BENCH_DIR)/verilator/summary.txt; \
	done; \
	test $$failed = 0

bench-poppy: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/poppy; failed=0; rm -f $(BENCH_DIR)/poppy/summary.txt; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/poppy/$$test.log; start=$$(date +%s.%N); \
	  $(BENCH_PIN) $(POPPY) sim -f $(BENCH_LIST) --top anteater_tb --seed $(BENCH_SEED) --threads 1 --build-threads 4 \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(call bench_verdict,$$log); \
	  printf '%-12s %s %6.2f s\n' $$test $$verdict $$seconds | tee -a $(BENCH_DIR)/poppy/summary.txt; \
	done; \
	test $$failed = 0

# UNIT BENCHES
# Arguments: file list, top module.
UNIT_RUN = $(BENCH_PIN) $(POPPY) sim -f $(1) --top $(2) --seed $(BENCH_SEED) --threads 1 --build-threads 4

# Arguments: file list, top module, build folder. The program takes the top module's name.
UNIT_BUILD_VERILATOR = $(BENCH_PIN) $(VERILATOR) --binary --timing -Wno-fatal --top-module $(2) -f $(1) \
  -Mdir $(3) -o $(2) --build-jobs 4

# FOUR-STATE RESET
XRESET_PIN ?= taskset -c 8-11
XRESET_DIR ?= build/xreset
XRESET_SEED ?= 1
XRESET_CASE = tests/cases/xreset_unreset_flop.patch
XRESET_LIST ?= tb/xreset/xreset.f
XRESET_RUN = $(XRESET_PIN) $(POPPY) sim -f $(XRESET_LIST) --top xreset_tb --seed $(XRESET_SEED) --threads 1 --build-threads 4

.PHONY: xreset test-xreset xreset-netlist test-xreset-response

# Passes on exit 0 with XRESET PASS as the last line of the log.
xreset:
	@mkdir -p $(XRESET_DIR); log=$(XRESET_DIR)/xreset.log; start=$$(date +%s.%N); \
	$(XRESET_RUN) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^xreset:' $$log; tail -n 1 $$log; printf 'exit %s, %.2f s\n' $$status $$seconds; \
	test $$status = 0 && test "$$(tail -n 1 $$log)" = "XRESET PASS"

# Runs the same testbench on a copy of the RTL whose irq register has lost its
# reset. Passes only when that run exits non-zero, ends with XRESET FAIL and names
# irq among its failed checks.
test-xreset:
	@rm -rf $(XRESET_DIR)/unreset; mkdir -p $(XRESET_DIR)/unreset/tb; \
	cp -r rtl $(XRESET_DIR)/unreset/rtl; cp -r tb/xreset $(XRESET_DIR)/unreset/tb/xreset; \
	patch -s -p1 -d $(XRESET_DIR)/unreset < $(XRESET_CASE) || exit 1; \
	log=$(XRESET_DIR)/unreset.log; start=$$(date +%s.%N); \
	(cd $(XRESET_DIR)/unreset && $(XRESET_RUN)) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^xreset:' $$log; tail -n 1 $$log; printf 'exit %s, %.2f s\n' $$status $$seconds; \
	if test $$status != 0 && test "$$(tail -n 1 $$log)" = "XRESET FAIL" && grep -q '^xreset: irq.* failed at' $$log; then \
	  echo 'test-xreset: PASS, the unreset irq flop is caught'; \
	else \
	  echo 'test-xreset: FAIL, the unreset irq flop was not caught'; exit 1; \
	fi

# FOUR-STATE RESET, NETLIST
# The synthesized netlist runs the same testbench on the kit's cell models at zero
# delay. Its gates carry an unknown state through to the outputs where the RTL's case
# default turns it into a known value.
XRESET_NETLIST ?= build/anteater/synth/synth.v
XRESET_RESPONSE_CASE = tests/cases/xreset_unreset_response.patch
XRESET_NETLIST_LIST ?= tb/xreset/xreset_netlist.f
XRESET_NETLIST_SOURCES = $(XRESET_NETLIST_LIST) $(filter %.sv,$(shell cat $(XRESET_NETLIST_LIST)))
XRESET_NETLIST_RUN = $(XRESET_PIN) $(POPPY) sim -f $(XRESET_NETLIST_LIST) -nospecify --top xreset_tb \
  --seed $(XRESET_SEED) --threads 1 --build-threads 4

# Passes on exit 0 with XRESET PASS as the last line of the log.
xreset-netlist: $(XRESET_NETLIST) $(XRESET_NETLIST_SOURCES)
	@mkdir -p $(XRESET_DIR); log=$(XRESET_DIR)/netlist.log; start=$$(date +%s.%N); \
	$(XRESET_NETLIST_RUN) $(XRESET_NETLIST) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^xreset:' $$log; tail -n 1 $$log; printf 'netlist %s, exit %s, %.2f s\n' $(XRESET_NETLIST) $$status $$seconds; \
	test $$status = 0 && test "$$(tail -n 1 $$log)" = "XRESET PASS"

# Synthesizes a copy of the RTL whose AHB response state has lost its reset, and runs
# its netlist. Passes only when that run exits non-zero, ends with XRESET FAIL and
# names hreadyout or hresp among its failed checks.
test-xreset-response: SYNTH_OUT = $(XRESET_DIR)/response/synth
test-xreset-response: $(XRESET_RESPONSE_CASE) $(XRESET_NETLIST_SOURCES) tools/synth.tcl
	@copy=$(XRESET_DIR)/response; rm -rf $$copy; mkdir -p $(SYNTH_OUT); cp -r rtl $$copy/rtl; \
	patch -s -p1 -d $$copy < $(XRESET_RESPONSE_CASE) || exit 1; \
	sed 's|^rtl/|'$$copy'/rtl/|' rtl/files.f > $$copy/files.f; \
	start=$$(date +%s.%N); \
	$(XRESET_PIN) env RTL_FILES=$$copy/files.f SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_OUT) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIZE) > $$copy/synth.log 2>&1 || \
	  { tail -20 $$copy/synth.log; echo 'test-xreset-response: FAIL, the patched copy did not synthesize'; exit 1; }; \
	synth_seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	log=$(XRESET_DIR)/response.log; start=$$(date +%s.%N); \
	$(XRESET_NETLIST_RUN) $(SYNTH_OUT)/synth.v > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^xreset:' $$log; tail -n 1 $$log; \
	printf 'synthesis %.2f s, netlist run exit %s, %.2f s\n' $$synth_seconds $$status $$seconds; \
	if test $$status != 0 && test "$$(tail -n 1 $$log)" = "XRESET FAIL" && \
	  grep -qE '^xreset: ahb_(hreadyout|hresp).* failed at' $$log; then \
	  echo 'test-xreset-response: PASS, the unreset response state is caught'; \
	else \
	  echo 'test-xreset-response: FAIL, the unreset response state was not caught'; exit 1; \
	fi

# The project's own simulator's bench target, for makefiles outside this folder.
BENCH_OWN_SIMULATOR = bench-poppy
