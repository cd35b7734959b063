# SCAN SHIFT
SCAN_PIN ?= taskset -c 12-14
SCAN_DIR = build/scan
SCAN_NETLIST ?= build/anteater/final.v
SCAN_CHAINS ?= build/anteater/scan_chains.txt
SCAN_SEED ?= 1
SCAN_BREAK_CHAIN ?= 3
SCAN_SOURCES = tb/scan/scan.f tb/scan/scan_shift_tb.sv tb/scan/sram_stubs.sv

# Arguments: netlist, log.
define scan_run
$(SCAN_PIN) $(POPPY) sim -f tb/scan/scan.f $(1) --top scan_shift_tb --seed $(SCAN_SEED) --threads 1 \
  --build-threads 3 +chains=$(SCAN_CHAINS) +seed=$(SCAN_SEED) > $(2) 2>&1
endef

.PHONY: scan-shift test-scan-shift

# A pass needs the exit status, the verdict line and ten clean chain lines.
scan-shift: $(SCAN_SOURCES) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	@log=$(SCAN_DIR)/final.log; start=$$(date +%s.%N); status=0; \
	$(call scan_run,$(SCAN_NETLIST),$$log) || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(chain|SCAN)' $$log; \
	printf 'scan shift on %s at zero delay (connectivity only, no timing): %.1f s, exit %s\n' $(SCAN_NETLIST) $$seconds $$status; \
	clean=$$(awk '/^chain / && $$6 == $$8 && $$10 == 0' $$log | wc -l); \
	test $$status = 0 && grep -q '^SCAN PASS$$' $$log && ! grep -q 'SCAN FAIL' $$log && test $$clean = 10 || \
	  { tail -5 $$log; echo "scan shift failed"; exit 1; }

# The broken netlist bypasses the first flop of one chain. The run passes only when
# that chain comes out one flop short with errors, and the other nine stay clean.
test-scan-shift: $(SCAN_SOURCES) $(SCAN_NETLIST) $(SCAN_CHAINS) tests/cases/scan_break.py
	@mkdir -p $(SCAN_DIR)
	@python3 tests/cases/scan_break.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/scan_break.v --chain $(SCAN_BREAK_CHAIN)
	@log=$(SCAN_DIR)/scan_break.log; start=$$(date +%s.%N); status=0; \
	$(call scan_run,$(SCAN_DIR)/scan_break.v,$$log) || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(chain|SCAN)' $$log; \
	printf 'scan shift on %s: %.1f s, exit %s\n' $(SCAN_DIR)/scan_break.v $$seconds $$status; \
	short=$$(awk '/^chain $(SCAN_BREAK_CHAIN) / && $$8 == $$6 - 1 && $$10 > 0' $$log | wc -l); \
	clean=$$(awk '/^chain / && $$2 != $(SCAN_BREAK_CHAIN) && $$6 == $$8 && $$10 == 0' $$log | wc -l); \
	test $$status != 0 && grep -q '^SCAN FAIL$$' $$log && ! grep -q 'SCAN PASS' $$log && \
	  test $$short = 1 && test $$clean = 9 || \
	  { tail -5 $$log; echo "scan shift did not fail the broken chain $(SCAN_BREAK_CHAIN) as expected"; exit 1; }
	@echo "scan shift failed the broken netlist, as it must"
