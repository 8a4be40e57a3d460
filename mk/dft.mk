DFT_BUILD := build/dft
LEVEL ?= fmc_bank
SCAN_SIMULATOR ?= verilator

.PHONY: scan-sim xcheck

# SCAN SHIFT
# Reads build/$(LEVEL)/place.odb and scan_chains.txt as the flow left them,
# so run bank-place (and top-place for the top) first. A missing database
# fails the target.
scan-sim: kit
	python3 scripts/scan_sim.py --level $(LEVEL) --simulator $(SCAN_SIMULATOR) --build $(DFT_BUILD)/scan/$(LEVEL)

# UNKNOWNS AFTER RESET
xcheck:
	python3 scripts/xcheck.py --build $(DFT_BUILD)/xcheck
