FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

FLOW_THREADS := 4
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PY := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -python
YOSYS := yosys -q
KLAYOUT_PY := $(PYTHON_EXE)

BANK_DESIGN ?= designs/fmc_bank.json
TOP_DESIGN ?= design.json
BANK_SDC ?= constraints/fmc_bank.sdc
TOP_SDC ?= constraints/fmc_top.sdc

BANK := build/fmc_bank
TOP := build/fmc_top
KIT_LIB := build/kit/lib
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# BANK SETTINGS BY STAGE
BANK_MACRO_HALO := 2.0
BANK_POWER_PIN_LAYER := M6
BANK_PLACE_DENSITY := 0.70
# Timing-driven placement alone put fill buffer data registers east of
# data SRAMs 1 and 2 and their loads west of them, and global routing then
# left 94 tracks of overflow over the SRAMs and the tag ways. With the
# placement routability-driven too, 6 were left.
BANK_ROUTABILITY := 1
BANK_TOP_LAYER := M6
BANK_IR_SOURCE := FULL
# The response output registers and rsp_ready's gates stand in a box this
# high over the response pins, from this far west of the outer pins to the
# first macro beside them (flow/response_registers.py).
BANK_RESPONSE_HEIGHT := 14.0
BANK_RESPONSE_MARGIN := 6.0
BANK_ENV = RESULT_DIR=$(BANK) SDC_FILE=$(BANK_SDC) MACRO_HALO=$(BANK_MACRO_HALO) \
  POWER_PIN_LAYER=$(BANK_POWER_PIN_LAYER) PLACE_DENSITY=$(BANK_PLACE_DENSITY) TOP_ROUTING_LAYER=$(BANK_TOP_LAYER) \
  IR_SOURCE=$(BANK_IR_SOURCE)

# TIMING VIEWS
# Slew limit on every input of a level's timing view, in ps. The view's setup
# values are timed at it (flow/model.tcl).
VIEW_INPUT_SLEW := 80

# TOP SETTINGS BY STAGE
TOP_MACRO_HALO := 2.0
TOP_POWER_PIN_LAYER := M9
TOP_PLACE_DENSITY := 0.45
TOP_TOP_LAYER := M7
TOP_IR_SOURCE := BUMPS
# Each bank's power in the top's IR estimate, in W (B8's sign-off power run)
TOP_BANK_POWER := 0.0524
TOP_PORT_COLUMN := 25.0
TOP_PORT_COLUMN_HEIGHT := 66.0
TOP_FILL_COLUMN := 250.0
# The buffer beside each remote fabric, shootdown and walker input pin
# (flow/port_registers.tcl)
TOP_PORT_BUFFER := BUFx6f_ASAP7_75t_R
TOP_HOST_CONTROL_WIDTH := 20.0
TOP_HOST_CONTROL_HEIGHT := 8.0
TOP_ENV = RESULT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) MACRO_HALO=$(TOP_MACRO_HALO) BANK_DIR=$(BANK) \
  POWER_PIN_LAYER=$(TOP_POWER_PIN_LAYER) PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_ROUTING_LAYER=$(TOP_TOP_LAYER) \
  IR_SOURCE=$(TOP_IR_SOURCE) BANK_POWER=$(TOP_BANK_POWER)

rtl_files = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
# Synthesis reads only the top's name and the file list of a design file, so
# its stamp holds those and not the bench's entries beside them.
synth_inputs = $(shell python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('top', d['top'], 'files', *d['files'])" $(1))

# STAGE STAMPS
# A stamp holds the checksums of a stage's inputs and the settings it reads.
# It is rewritten only when they change, so a fresh checkout with new file
# dates rebuilds nothing.
define stamp
	@mkdir -p $(dir $@) $(dir $@)reports $(dir $@)logs
	@{ yosys -V; openroad -version; echo "$(FLOW_THREADS) $(2)"; sha256sum $(sort $(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-force
flow-force:

# KIT LIBERTY
# The kit ships most Liberty files compressed. Uncompressed run-time copies
# are read by Yosys, ABC and OpenSTA alike.
KIT_LIB_SOURCES := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_[SFT][SFT]_nldm_2[12]*.lib*)
KIT_LIBS := $(patsubst %.gz,%,$(addprefix $(KIT_LIB)/,$(notdir $(KIT_LIB_SOURCES))))

$(KIT_LIB)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

$(KIT_LIB)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: kit
kit: $(KIT_LIBS)

PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeram7_128x64 fakeram7_64x256,$(KIT_LEF)/$(macro).lef)

# BANK
.PHONY: bank-synth bank-floorplan bank-pdn bank-scan bank-place bank-abstract
bank-synth: $(BANK)/synth.v
bank-floorplan: $(BANK)/floorplan.odb
bank-pdn: $(BANK)/pdn.odb
bank-scan: $(BANK)/scan.odb
bank-place: $(BANK)/place.odb $(BANK)/place.png
bank-abstract: $(BANK)/abstract/fmc_bank.lef $(foreach corner,SS TT FF,$(BANK)/abstract/fmc_bank_$(corner).lib)

$(BANK)/synth.sum: flow-force
	$(call stamp,flow/synth.tcl flow/kit.tcl $(call rtl_files,$(BANK_DESIGN)),$(call synth_inputs,$(BANK_DESIGN)))

$(BANK)/synth.v: $(BANK)/synth.sum | kit
	RESULT_DIR=$(BANK) DESIGN_JSON=$(BANK_DESIGN) $(YOSYS) -l $(BANK)/logs/synth.log -c flow/synth.tcl

$(BANK)/floorplan.sum: $(BANK)/synth.v flow-force
	$(call stamp,$< flow/floorplan_bank.tcl flow/kit.tcl $(BANK_SDC),halo $(BANK_MACRO_HALO))

$(BANK)/floorplan.odb: $(BANK)/floorplan.sum
	$(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/floorplan.log flow/floorplan_bank.tcl

$(BANK)/pdn.sum: $(BANK)/floorplan.odb flow-force
	$(call stamp,$< flow/pdn_bank.tcl flow/kit.tcl,power pins $(BANK_POWER_PIN_LAYER))

$(BANK)/pdn.odb: $(BANK)/pdn.sum
	$(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/pdn.log flow/pdn_bank.tcl

$(BANK)/scan.sum: $(BANK)/pdn.odb flow-force
	$(call stamp,$< flow/scan_swap.py flow/response_registers.py,response box $(BANK_RESPONSE_HEIGHT) margin $(BANK_RESPONSE_MARGIN))

# The response registers get their box once they are scan flops.
$(BANK)/scan.odb: $(BANK)/scan.sum
	$(BANK_ENV) $(OPENROAD_PY) flow/scan_swap.py > $(BANK)/logs/scan.log 2>&1 || { tail $(BANK)/logs/scan.log; exit 1; }
	$(BANK_ENV) RESPONSE_HEIGHT=$(BANK_RESPONSE_HEIGHT) RESPONSE_MARGIN=$(BANK_RESPONSE_MARGIN) $(OPENROAD_PY) flow/response_registers.py \
	  > $(BANK)/logs/response_registers.log 2>&1 || { tail $(BANK)/logs/response_registers.log; exit 1; }

$(BANK)/global_place.sum: $(BANK)/scan.odb flow-force
	$(call stamp,$< flow/global_place.tcl flow/kit.tcl $(BANK_SDC),density $(BANK_PLACE_DENSITY) layers $(BANK_TOP_LAYER) routability $(BANK_ROUTABILITY))

$(BANK)/global_place.odb: $(BANK)/global_place.sum
	$(BANK_ENV) ROUTABILITY_DRIVEN=$(BANK_ROUTABILITY) $(OPENROAD) -log $(BANK)/logs/global_place.log flow/global_place.tcl

$(BANK)/stitch.sum: $(BANK)/global_place.odb flow-force
	$(call stamp,$< flow/scan_stitch.py)

$(BANK)/stitch.odb: $(BANK)/stitch.sum
	$(BANK_ENV) $(OPENROAD_PY) flow/scan_stitch.py > $(BANK)/logs/stitch.log 2>&1 || { tail $(BANK)/logs/stitch.log; exit 1; }

$(BANK)/place.sum: $(BANK)/stitch.odb flow-force
	$(call stamp,$< flow/place.tcl flow/kit.tcl $(BANK_SDC),layers $(BANK_TOP_LAYER) power pins $(BANK_POWER_PIN_LAYER) halo $(BANK_MACRO_HALO) feed $(BANK_IR_SOURCE))

$(BANK)/place.odb: $(BANK)/place.sum
	$(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/place.log flow/place.tcl

$(BANK)/place.png: $(BANK)/place.odb flow/picture.py
	$(KLAYOUT_PY) flow/picture.py $(BANK)/place.def $@ $(PICTURE_LEFS)

# One session for each corner, since a view written with several corners
# loaded takes the slow clock-to-output.
$(BANK)/abstract.sum: $(BANK)/place.odb flow-force
	$(call stamp,$< flow/abstract.tcl flow/model.tcl flow/kit.tcl $(BANK_SDC),input slew $(VIEW_INPUT_SLEW))

$(BANK)/abstract/fmc_bank.lef: $(BANK)/abstract/fmc_bank_SS.lib

$(BANK)/abstract/fmc_bank_%.lib: $(BANK)/abstract.sum
	@mkdir -p $(BANK)/abstract
	$(BANK_ENV) CORNER=$* VIEW_INPUT_SLEW=$(VIEW_INPUT_SLEW) $(OPENROAD) -log $(BANK)/logs/abstract_$*.log flow/abstract.tcl

# TOP
.PHONY: top-synth top-floorplan top-pdn top-scan top-place
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/place.odb $(TOP)/place.png

$(TOP)/synth.sum: flow-force
	$(call stamp,flow/synth.tcl flow/kit.tcl $(call rtl_files,$(TOP_DESIGN)),$(call synth_inputs,$(TOP_DESIGN)))

$(TOP)/synth.v: $(TOP)/synth.sum | kit
	RESULT_DIR=$(TOP) DESIGN_JSON=$(TOP_DESIGN) BLACKBOXES=fmc_bank $(YOSYS) -l $(TOP)/logs/synth.log -c flow/synth.tcl

$(TOP)/floorplan.sum: $(TOP)/synth.v $(BANK)/abstract/fmc_bank.lef $(BANK)/abstract/fmc_bank_SS.lib flow-force
	$(call stamp,$(filter-out flow-force,$^) flow/floorplan_top.tcl flow/kit.tcl $(TOP_SDC),halo $(TOP_MACRO_HALO))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/logs/floorplan.log flow/floorplan_top.tcl

$(TOP)/pdn.sum: $(TOP)/floorplan.odb flow-force
	$(call stamp,$< flow/pdn_top.tcl flow/kit.tcl)

$(TOP)/pdn.odb: $(TOP)/pdn.sum
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/logs/pdn.log flow/pdn_top.tcl

$(TOP)/scan.sum: $(TOP)/pdn.odb flow-force
	$(call stamp,$< flow/scan_swap.py flow/port_registers.tcl,column $(TOP_PORT_COLUMN) x $(TOP_PORT_COLUMN_HEIGHT) host control $(TOP_HOST_CONTROL_WIDTH) x $(TOP_HOST_CONTROL_HEIGHT) fill column $(TOP_FILL_COLUMN) port buffer $(TOP_PORT_BUFFER))

# The east port registers get their region once they are scan flops.
$(TOP)/scan.odb: $(TOP)/scan.sum
	$(TOP_ENV) $(OPENROAD_PY) flow/scan_swap.py > $(TOP)/logs/scan.log 2>&1 || { tail $(TOP)/logs/scan.log; exit 1; }
	$(TOP_ENV) PORT_COLUMN=$(TOP_PORT_COLUMN) PORT_COLUMN_HEIGHT=$(TOP_PORT_COLUMN_HEIGHT) FILL_COLUMN=$(TOP_FILL_COLUMN) PORT_BUFFER=$(TOP_PORT_BUFFER) \
	  HOST_CONTROL_WIDTH=$(TOP_HOST_CONTROL_WIDTH) HOST_CONTROL_HEIGHT=$(TOP_HOST_CONTROL_HEIGHT) $(OPENROAD) -log $(TOP)/logs/port_registers.log flow/port_registers.tcl

$(TOP)/global_place.sum: $(TOP)/scan.odb $(BANK)/abstract/fmc_bank_SS.lib flow-force
	$(call stamp,$(filter-out flow-force,$^) flow/global_place.tcl flow/kit.tcl $(TOP_SDC),density $(TOP_PLACE_DENSITY) layers $(TOP_TOP_LAYER))

$(TOP)/global_place.odb: $(TOP)/global_place.sum
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/logs/global_place.log flow/global_place.tcl

$(TOP)/stitch.sum: $(TOP)/global_place.odb flow-force
	$(call stamp,$< flow/scan_stitch.py)

$(TOP)/stitch.odb: $(TOP)/stitch.sum
	$(TOP_ENV) $(OPENROAD_PY) flow/scan_stitch.py > $(TOP)/logs/stitch.log 2>&1 || { tail $(TOP)/logs/stitch.log; exit 1; }

$(TOP)/place.sum: $(TOP)/stitch.odb $(BANK)/abstract/fmc_bank_SS.lib flow-force
	$(call stamp,$(filter-out flow-force,$^) flow/place.tcl flow/kit.tcl $(TOP_SDC),layers $(TOP_TOP_LAYER) power pins $(TOP_POWER_PIN_LAYER) halo $(TOP_MACRO_HALO) feed $(TOP_IR_SOURCE) bank power $(TOP_BANK_POWER))

$(TOP)/place.odb: $(TOP)/place.sum
	$(TOP_ENV) $(OPENROAD) -log $(TOP)/logs/place.log flow/place.tcl

$(TOP)/place.png: $(TOP)/place.odb flow/picture.py
	$(KLAYOUT_PY) flow/picture.py $(TOP)/place.def $@ $(PICTURE_LEFS) $(BANK)/abstract/fmc_bank.lef
