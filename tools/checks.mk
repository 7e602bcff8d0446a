# SCAN SHIFT
# $(call run_scan_shift,DIR): DIR holds the testbench and file list that
# scripts/scan_shift.py wrote. A run that ends without the pass line fails.
define run_scan_shift
$(SIM) sim -f $(1)/files.f --top scan_shift_tb -nospecify --seed 1 --threads $(THREADS) \
    >$(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; exit 1; }
grep -q '^SCAN SHIFT PASS' $(1)/sim.log || { tail -20 $(1)/sim.log; exit 1; }
grep -E '^(chain|SCAN SHIFT)' $(1)/sim.log | tail -1
endef

# FLAT TIMING
# $(call run_flat_timing,DIR,MODE,CORNER): one session a mode and corner, so
# that no corner's clock latency leaks into another.
define run_flat_timing
env PLATFORM_DIR=$(PLATFORM_DIR) SHARD_SIGNOFF=$(SHARD_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) \
    MODE=$(2) CORNER=$(3) OUT=$(1) $(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl \
    >$(1)/$(2)_$(3).log 2>&1 || { tail -20 $(1)/$(2)_$(3).log; exit 1; }
grep '^flat timing:' $(1)/$(2)_$(3).log
endef
