ROUTE_THREADS := 8

# SETTINGS BY STAGE
# Shift paths from a scan flop straight into the next one's SI take most of
# the hold buffers, more than the repair's default share of the cells.
CTS_SETTINGS := CTS_BUFFER=BUFx12_ASAP7_75t_L SETUP_MARGIN=0 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=40
bank_CTS_SETTINGS := $(CTS_SETTINGS)
# Between the tree and the repair, the top moves clock gates onto the
# register tree and reorders its scan chains by leaf.
top_CTS_SETTINGS := $(CTS_SETTINGS) POST_TREE_TCL=flow/top_tree.tcl
top_CTS_SCRIPTS := flow/top_tree.tcl flow/scan_reorder.tcl
ROUTE_ADJUSTMENTS := LOWER_ADJUSTMENT=0.25 UPPER_ADJUSTMENT=0.05
ROUTE_REPAIR := REPAIR_ROUNDS=2 SETUP_MARGIN=15 HOLD_MARGIN=15 HOLD_BUFFER_PERCENT=40 SLEW_MARGIN=20 CAP_MARGIN=20
# The bank's global route leaves 84 edges with an overflow of 1 to 4 tracks
# (94 in all) over the tag SRAMs, over data SRAM 2 and in the 2 um gap
# between the response box and tag way 0, where only M5 and M6 or few tracks
# pass. The detailed router takes them with the rest.
bank_ROUTE_SETTINGS := ROUTE_THREADS=$(ROUTE_THREADS) $(ROUTE_ADJUSTMENTS) $(ROUTE_REPAIR) CONGESTION_LIMIT=100
# The top's first detailed pass took 41 minutes on 8 threads (three times
# the wire of a bank over a die five times as long), so it takes 12.
top_ROUTE_SETTINGS := ROUTE_THREADS=12 $(ROUTE_ADJUSTMENTS) $(ROUTE_REPAIR) CONGESTION_LIMIT=20
ECO_SETTINGS := $(ROUTE_ADJUSTMENTS) ECO_SETUP_MARGIN=10 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# On the routed bank every register clock pin but one lies within 27.7 um
# of its leaf driver, and that one is 45 um away. Moving the seven pins
# beyond 15 um left two hold paths into data SRAM 3 short by 0.7 ps at FF,
# so only pins beyond 30 um move.
ECO_ROUTE_SETTINGS := $(ROUTE_ADJUSTMENTS) LEAF_DISTANCE=30
# The detailed router passes over the whole bank however few nets change:
# on 4 threads B11's second attempt took 1 h 45 min, so it takes the route
# stage's threads.
bank_ECO_ROUTE_SETTINGS := $(ECO_ROUTE_SETTINGS) ECO_THREADS=$(ROUTE_THREADS)
bank_ECO_ROUTE_SCRIPT := flow/eco_route.tcl
bank_ECO_SWAPS := 1
# At the top, moving a far pin to its nearest other leaf shifted its arrival
# by up to 140 ps after the tree's hold repair (on R7). The top's step gives
# each group of registers whose clock slew exceeds 45 ps, 15 below the
# limit, a buffer of its own among them, repairs hold again on the
# extracted wires with a 10 ps margin, and routes on 12 threads, since the
# detailed router passes over the whole die however few nets change (29
# minutes on 4 threads for three nets of the bank). It makes no threshold
# swaps (see flow/eco_route_top.tcl).
# Endpoints that the hold repair leaves short take up to six more of its
# buffers, unless under 100 ps of setup slack would be left for them.
# Its detailed route costs as much as a whole route of the top, since
# every net is routed again from its guides (see flow/eco_route_top.tcl).
# The changes are on all the same: R15, which passed its routed database on
# unchanged, went from +11.3 ps of FF hold on global-route estimates to
# -25.8 ps at sign-off, and only a repair on extracted wires sees that.
# Ahead of the clock buffers, the port registers are brought within 30 ps
# of the mean clock arrival at SS and FF on the extracted wires (see
# flow/eco_window.tcl), 20 ps inside sign-off's window, for the clock
# buffers, the hold repair and the reroute that follow to move them. Data
# nets are repaired to 10% under the slew limit there too.
top_ECO_ROUTE_SETTINGS := $(ECO_SETTINGS) CLOCK_SLEW_TARGET=45 CLOCK_GROUP_RADIUS=20 HOLD_MARGIN=10 \
  HOLD_BUFFER_PERCENT=4 HOLD_CELL=BUFx2_ASAP7_75t_R HOLD_SETUP_GUARD=100 HOLD_ROUNDS=6 ECO_THREADS=12 ECO_CHANGES=1 ECO_SWAPPED=1 \
  PORT_WINDOW=30 ECO_SLEW_MARGIN=10
top_ECO_ROUTE_SCRIPT := flow/eco_route_top.tcl
# The top's last timing ECO (flow/eco_fix_top.tcl) on the rerouted
# database. Flat timing of R16c read setup 11 ps worse than the top alone on
# the fill paths into bank 0 (-27.0 against -15.9 ps at SS), which end on
# the bank's fill registers, so the setup repair aims 15 ps over zero.
# A chained buffer stays when its input slew is over half the limit, since
# its driver takes on the wire below it (see flow/eco_fix_top.tcl).
# Clock nets over the slew limit less ECO_SLEW_MARGIN take a buffer of the
# tree's cell for each group of far pins no wider than 50 um.
top_FIX_SETTINGS := FIX_HOLD_MARGIN=8 FIX_SETUP_MARGIN=15 FIX_CHAIN_DISTANCE=5 FIX_CHAIN_SLEW=160 SLEW_LIMIT=320 \
  FIX_SLEW_BUFFER=BUFx6f_ASAP7_75t_L FIX_CLOCK_BUFFER=BUFx12_ASAP7_75t_L FIX_CLOCK_SPAN=50
bank_FINAL_INPUT := eco.odb
top_FINAL_INPUT := swap.odb
# R18's sign-off run read hold -5.5 ps at SS in every mode from
# sd_req_pool_page[16] to sd_pool_page[16]_reg/D, whose last data cell is
# place23640, a BUFx3 in LVT that drives only that pin; its RVT twin is
# slower and keeps the wires.
top_VT_SWAPS := place23640:BUFx3_ASAP7_75t_R
top_ECO_ROUTE_FILES := flow/eco_window.tcl
top_ECO_EXTRACT := 1
# Threshold swaps: the bank lets the resizer choose them (flow/eco.tcl),
# the top chooses them along its setup paths (flow/eco_swap_top.tcl) from
# the extracting session's SPEF; both are set by flow/eco_apply.tcl.
bank_ECO_SWAP_SCRIPT := flow/eco.tcl
top_ECO_SWAPS := 1
top_ECO_SWAP_SCRIPT := flow/eco_swap_top.tcl
FILL_CELLS := $(foreach flavor,L R SL,FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))
FINISH_SETTINGS := FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift bist

GDS_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeram7_128x64 fakeram7_64x256,$(KIT_LEF)/$(macro).lef)
GDS_CELLS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# STAGES AFTER PLACEMENT
# One set of rules for each level: $(1) target prefix, $(2) build folder,
# $(3) name of the level's environment, $(4) name of its SDC, $(5) design,
# $(6) further inputs of every stage, $(7) further LEF and GDS of the stream.
# The rules are written out here, before flow.mk is read, so they name no
# variable of flow.mk outside a recipe.
define backend_level
.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-views
$(1)-cts: $(2)/cts.odb
$(1)-route: $(2)/route.odb
$(1)-eco: $(2)/eco.odb
$(1)-final: $(2)/final.odb
$(1)-gds: $(2)/final.gds
$(1)-views: $(2)/views/$(5).lef $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(5)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(2)/views/$(5)_$(mode).sdc) $(2)/views/$(5).v $(2)/views/$(5).spef

$(2)/cts.sum: $(2)/place.odb $(6) flow-force
	$$(call stamp,$$(filter-out flow-force,$$^) flow/cts.tcl flow/kit.tcl $$($(4)) $$($(1)_CTS_SCRIPTS),$$($(1)_CTS_SETTINGS))

$(2)/cts.odb: $(2)/cts.sum
	$$($(3)) $$($(1)_CTS_SETTINGS) $$(OPENROAD) -log $(2)/logs/cts.log flow/cts.tcl

$(2)/route.sum: $(2)/cts.odb $(6) flow-force
	$$(call stamp,$$(filter-out flow-force,$$^) flow/route.tcl flow/kit.tcl $$($(4)),$$($(1)_ROUTE_SETTINGS))

$(2)/route.odb: $(2)/route.sum
	$$($(3)) $$($(1)_ROUTE_SETTINGS) $$(OPENROAD) -log $(2)/logs/route.log flow/route.tcl

$(2)/eco.sum: $(2)/route.odb $(6) flow-force
	$$(call stamp,$$(filter-out flow-force,$$^) $$(if $$($(1)_ECO_SWAPS),$$($(1)_ECO_SWAP_SCRIPT) flow/eco_apply.tcl) $$($(1)_ECO_ROUTE_SCRIPT) $$($(1)_ECO_ROUTE_FILES) flow/eco_detailed_route.tcl flow/kit.tcl $$($(4)),$$(ECO_SETTINGS) $$($(1)_ECO_ROUTE_SETTINGS))

# In the bank, the repair's session extracts and chooses threshold swaps, a
# second one sets them on the routed database, and a third mends far clock
# pins and reroutes the nets that changed or kept a marker. At the top a
# session of its own extracts first, since extraction reorders the wires of
# the database it runs on; the swap session reads its SPEF, and the routing
# step then reads the swapped database.
$(2)/eco.odb: $(2)/eco.sum
	$$(if $$($(1)_ECO_EXTRACT),$$($(3)) $$($(1)_ECO_ROUTE_SETTINGS) ECO_EXTRACT=1 $$(OPENROAD) -log $(2)/logs/eco_extract.log $$($(1)_ECO_ROUTE_SCRIPT))
	$$(if $$($(1)_ECO_SWAPS),$$($(3)) $$(ECO_SETTINGS) $$(OPENROAD) -log $(2)/logs/eco.log $$($(1)_ECO_SWAP_SCRIPT))
	$$(if $$($(1)_ECO_SWAPS),$$($(3)) $$(OPENROAD) -log $(2)/logs/eco_apply.log flow/eco_apply.tcl)
	$$($(3)) $$($(1)_ECO_ROUTE_SETTINGS) $$(OPENROAD) -log $(2)/logs/eco_route.log $$($(1)_ECO_ROUTE_SCRIPT)

# The top's last timing ECO reads the rerouted database and the SPEF that
# the ECO step extracted from it, and the final stage then reads its
# database; the bank's final stage reads the ECO step's.
$(2)/fix.sum: $(2)/eco.odb $(6) flow-force
	$$(call stamp,$$(filter-out flow-force,$$^) flow/eco_fix_top.tcl flow/eco_detailed_route.tcl flow/kit.tcl $$($(4)),$$(ECO_SETTINGS) $$($(1)_ECO_ROUTE_SETTINGS) $$($(1)_FIX_SETTINGS))

$(2)/fix.odb: $(2)/fix.sum
	$$($(3)) $$($(1)_ECO_ROUTE_SETTINGS) $$($(1)_FIX_SETTINGS) $$(OPENROAD) -log $(2)/logs/eco_fix.log flow/eco_fix_top.tcl

# Threshold swaps named from a sign-off report, on the last timing ECO's
# routed database (see flow/eco_vt_swap.tcl).
$(2)/swap.sum: $(2)/fix.odb flow-force
	$$(call stamp,$$(filter-out flow-force,$$^) flow/eco_vt_swap.tcl,$$($(1)_VT_SWAPS))

$(2)/swap.odb: $(2)/swap.sum
	$$($(3)) VT_SWAPS="$$($(1)_VT_SWAPS)" $$(OPENROAD) -log $(2)/logs/swap.log flow/eco_vt_swap.tcl

$(2)/final.sum: $(2)/$$($(1)_FINAL_INPUT) $(6) flow-force
	$$(call stamp,$$(filter-out flow-force,$$^) flow/finish.tcl flow/kit.tcl $$($(4)),$$(FINISH_SETTINGS))

$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/final.odb
$(2)/final.odb: $(2)/final.sum
	$$($(3)) FINAL_INPUT=$$($(1)_FINAL_INPUT) $$(FINISH_SETTINGS) $$(OPENROAD) -log $(2)/logs/final.log flow/finish.tcl

$(2)/gds.sum: $(2)/final.def $(7) flow-force
	$$(call stamp,$$(filter-out flow-force,$$^) flow/gds.py)

$(2)/final.gds: $(2)/gds.sum
	$$(KLAYOUT_PY) flow/gds.py --design $(5) --output $$@ --lef $$(GDS_LEFS) $(filter %.lef,$(7)) \
	  --gds $$(GDS_CELLS) $(filter %.gds,$(7)) --allow-empty 'fakeram.*' $(2)/final.def > $(2)/logs/gds.log 2>&1 \
	  || { tail $(2)/logs/gds.log; exit 1; }

$(2)/views.sum: $(2)/final.odb $(2)/final.spef $(6) flow-force
	$$(call stamp,$$(filter-out flow-force,$$^) flow/views.tcl flow/model.tcl flow/kit.tcl $$($(4)),input slew $$(VIEW_INPUT_SLEW))

# One session for each corner and each mode. A Liberty view written with
# several corners loaded takes the slow clock-to-output, and OpenSTA cannot
# read a second SDC once port delays count from a register.
$(2)/views/$(5).lef: $(2)/views/$(5)_SS.lib

$(2)/views/$(5)_%.lib: $(2)/views.sum
	@mkdir -p $(2)/views
	$$($(3)) CORNER=$$* VIEW_INPUT_SLEW=$$(VIEW_INPUT_SLEW) $$(OPENROAD) -log $(2)/logs/views_$$*.log flow/views.tcl

$(2)/views/$(5)_%.sdc: $(2)/views.sum
	@mkdir -p $(2)/views
	$$($(3)) MODE=$$* $$(OPENROAD) -log $(2)/logs/views_$$*.log flow/views.tcl

$(2)/views/$(5).v: $(2)/final.v
	@mkdir -p $(2)/views
	cp $$< $$@

$(2)/views/$(5).spef: $(2)/final.spef
	@mkdir -p $(2)/views
	cp $$< $$@
endef

$(eval $(call backend_level,bank,build/fmc_bank,BANK_ENV,BANK_SDC,fmc_bank,,))
$(eval $(call backend_level,top,build/fmc_top,TOP_ENV,TOP_SDC,fmc_top,build/fmc_bank/views/fmc_bank_SS.lib build/fmc_bank/views/fmc_bank_FF.lib,build/fmc_bank/views/fmc_bank.lef build/fmc_bank/final.gds))
