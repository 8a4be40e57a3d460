UNIT_BUILD ?= build/unit

UNIT_MARCH_FILES = \
	rtl/common/fmc_sram_256x128.sv \
	rtl/common/fmc_sram_128x64.sv \
	rtl/common/fmc_sram_64x28.sv \
	rtl/common/fmc_sram_64x256.sv \
	rtl/common/fmc_collar.sv \
	rtl/common/fmc_march.sv \
	models/fmc_ram_model.sv \
	models/fakeram_256x128.sv \
	models/fakeram7_128x64.sv \
	models/fakeram7_64x28.sv \
	models/fakeram7_64x256.sv \
	tests/unit/march_tb.sv

UNIT_MARCH_BIN = $(UNIT_BUILD)/march/march_tb

.PHONY: unit unit-march unit-collar unit-read

unit: unit-read unit-collar unit-march

$(UNIT_BUILD):
	mkdir -p $@

$(UNIT_MARCH_BIN): $(UNIT_MARCH_FILES) mk/unit.mk | $(UNIT_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
		--x-assign unique --x-initial unique \
		--top-module march_tb --Mdir $(UNIT_BUILD)/march -o march_tb \
		$(UNIT_MARCH_FILES) > $(UNIT_BUILD)/march_build.log 2>&1 \
		|| { tail -20 $(UNIT_BUILD)/march_build.log; exit 1; }

# Each run must end in BENCH PASS, except the last, which injects a fault
# without telling the bench and so must end in BENCH FAIL.
unit-march: $(UNIT_MARCH_BIN)
	@status=0; \
	run() { \
		name=$$1; want=$$2; shift 2; \
		log=$(UNIT_BUILD)/march_$$name.log; \
		$(UNIT_MARCH_BIN) +verilator+rand+reset+2 "$$@" > $$log 2>&1; \
		grep "march cycles" $$log | sed "s/^/$$name: /"; \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		case "$$last" in \
			"$$want"*) echo "PASS $$name ($$last)" ;; \
			*) echo "FAIL $$name (last line: $$last)"; status=1 ;; \
		esac; \
	}; \
	run clean "BENCH PASS" +verilator+seed+1; \
	run clean_seed2 "BENCH PASS" +verilator+seed+2; \
	for slot in 0 1 2 3; do \
		run fault$$slot "BENCH PASS" +verilator+seed+3 +fmc_sram_fault=u_sram$$slot. +expect_fail=$$slot; \
	done; \
	run fault_all "BENCH PASS" +verilator+seed+4 +fmc_sram_fault=u_sram +expect_fail=0; \
	run unexpected_fault "BENCH FAIL" +verilator+seed+5 +fmc_sram_fault=u_sram1.; \
	exit $$status

# Yosys must read and elaborate every common module.
UNIT_ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

unit-read: | $(UNIT_BUILD)
	yosys -q -l $(UNIT_BUILD)/read.log -p " \
		read_liberty -lib $(UNIT_ASAP7_LIB)/fakeram_256x128.lib $(UNIT_ASAP7_LIB)/fakeram7_64x28.lib \
			$(UNIT_ASAP7_LIB)/fakeram7_128x64.lib $(UNIT_ASAP7_LIB)/fakeram7_64x256.lib \
			$(UNIT_ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
		read_slang $(wildcard rtl/common/*.sv); \
		hierarchy -check; \
		proc; \
		check -assert"
	@echo "PASS unit-read"

# Each SRAM input must be driven by exactly one 2:1 mux on bist_sel whose
# other leg is the functional port, and read data must reach nothing but
# bist_fail. The sizes are those of the bank and top engines.
unit-collar: | $(UNIT_BUILD)
	@set -e; \
	for size in 128:8:8 28:6:8 64:7:7 256:6:7; do \
		width=$${size%%:*}; rest=$${size#*:}; bits=$${rest%%:*}; engine=$${rest#*:}; \
		yosys -q -l $(UNIT_BUILD)/collar_$$width.log -p " \
			read_slang -G WIDTH=$$width -G ADDR_BITS=$$bits -G BIST_ADDR_BITS=$$engine \
				--top fmc_collar rtl/common/fmc_collar.sv; \
			hierarchy -top fmc_collar; \
			proc; \
			flatten; \
			techmap; \
			opt -fast; \
			clean -purge; \
			select -set ram_inputs w:ram_ce w:ram_we w:ram_addr w:ram_wdata; \
			select -set drivers @ram_inputs %ci1 c:* %i; \
			select -assert-count $$(($$width + $$bits + 2)) @drivers; \
			select -assert-count $$(($$width + $$bits + 2)) @drivers t:\$$_MUX_ %i; \
			select -assert-none @drivers %ci1:+[S] w:* %i w:bist_sel %d; \
			select -assert-none @drivers %ci1:+[A] w:* %i w:func_* %d; \
			select -assert-none w:ram_rdata %co* @ram_inputs %i; \
			select -assert-none w:ram_rdata %co* o:* %i w:bist_fail %d"; \
		echo "PASS unit-collar WIDTH=$$width ADDR_BITS=$$bits BIST_ADDR_BITS=$$engine"; \
	done
