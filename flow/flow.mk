# Physical flow of demod_slice, included from the top Makefile
#
# Each stage reruns only when the content of its inputs changes. A stage's
# stamp file holds the hashes of its inputs and settings, and it is rewritten
# only when they differ, so make compares outputs against the stamp's time.

PYTHON        ?= python3
FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 8
DESIGN_JSON   ?= design.json
DESIGN_TOP    ?= demod_slice
FLOW_SDC      ?= constraints/demod_slice_func.sdc
EARLY_CONFIG  ?= signoff/demod_slice.toml
# Database of the own checks: the placed one in CI, the routed one for sign-off
CHECK_STAGE   ?= 4_place
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

YOSYS    ?= yosys
OPENROAD ?= openroad
OPENROAD_TCL = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PY  = $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -python -exit

# Slow-corner Liberty, LVT first
VT_TAGS  := L R SL
SS_LIBS  := $(foreach vt,LVT RVT SLVT,\
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
            $(LIB_DIR)/fakeram7_256x256.lib
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# Synthesis settings
CLOCK_PERIOD_PS ?= 1000
DONT_USE_CELLS  ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFASRHQN* DFFL* DHL* DLL*
SYNTH_SETTINGS  = $(DESIGN_TOP) $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS) $(SS_LIBS)

# Constraints as read, with the files that the SDC sources
SDC_INPUTS = $(FLOW_SDC) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl

# Floorplan settings
CORE_UTILIZATION ?= 52
ASPECT_RATIO     ?= 3
CORE_MARGIN_UM   ?= 2.16
TAP_DISTANCE_UM  ?= 25
# Empty, the row count follows CORE_UTILIZATION: the 3:1 outline of
# 395.28 x 131.76 um (468 rows) at 52% starting utilization. A count here
# freezes the outline instead.
CORE_ROWS        ?=
FLOOR_SETTINGS   = $(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN_UM) $(TAP_DISTANCE_UM) $(CORE_ROWS)

# Placement settings
# Standard cells fill about 42% of the free core after the tree; a target
# of 0.62 packed them into clumps, where detailed route left 3,908
# violations after three passes (run record "Second pass: registered table read, cloned clock gates, reordered chains").
PLACE_DENSITY       ?= 0.50
# The timing-driven placer spent 48 of 56 minutes in its own buffering passes
# at this size, so global placement is routability-driven and timing is repaired
# after it (run record "Scan enable in the first placements").
PLACE_TIMING_DRIVEN ?= 0
SETUP_MARGIN_PS     ?= 0
REPAIR_TNS_PCT      ?= 100
GPL_SETTINGS        = $(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN)
# Free sites east of each cell at legalization, for pin access
DPL_PAD_SITES       ?= 1
REPAIR_SETTINGS     = $(SETUP_MARGIN_PS) $(REPAIR_TNS_PCT) $(DPL_PAD_SITES)

export DESIGN_TOP FLOW_DIR FLOW_THREADS PLATFORM_DIR CLOCK_PERIOD_PS DONT_USE_CELLS
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN_UM TAP_DISTANCE_UM CORE_ROWS
export PLACE_DENSITY PLACE_TIMING_DRIVEN SETUP_MARGIN_PS REPAIR_TNS_PCT DPL_PAD_SITES
export FLOW_SDC_FILE = $(FLOW_SDC)
export SS_LIB_FILES = $(SS_LIBS)
export LEF_FILES = $(CELL_LEFS)

# Stamp of a stage's inputs and settings, rewritten only on a change
define stamp
	@mkdir -p $(dir $@) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth floorplan pdn place place-constraints check-floorplan early clean-flow FORCE
FORCE:

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place.png place-constraints

# Synthesis and scan replacement
$(FLOW_DIR)/1_synth.stamp: $(RTL_FILES) flow/synth.tcl flow/abc.script FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(SYNTH_SETTINGS))

$(FLOW_DIR)/1_1_yosys.v: $(FLOW_DIR)/1_synth.stamp
	@echo "yosys -c flow/synth.tcl > $(FLOW_DIR)/logs/1_1_yosys.log"
	@TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SS_LIBS)" \
	DFF_LIB="$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
	ABC_SCRIPT=flow/abc.script ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 \
	TIEHI_CELL="TIEHIx1_ASAP7_75t_L H" TIELO_CELL="TIELOx1_ASAP7_75t_L L" BUFFER_CELL="BUFx2_ASAP7_75t_L A Y" \
	$(YOSYS) -q -l $(FLOW_DIR)/logs/1_1_yosys.log -c flow/synth.tcl

$(FLOW_DIR)/1_scan.stamp: $(FLOW_DIR)/1_1_yosys.v flow/load.tcl flow/scan_replace.py FORCE
	$(call stamp,)

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/1_scan.stamp
	$(OPENROAD_PY) flow/scan_replace.py > $(FLOW_DIR)/logs/1_2_scan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/1_2_scan.log; exit 1; }
	@grep '^scan_replace' $(FLOW_DIR)/logs/1_2_scan.log
	@test -s $@

# Floorplan: outline, tracks, macros and pins by script, then rows' taps
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.odb $(SDC_INPUTS) flow/load.tcl flow/floorplan.py flow/floorplan.tcl FORCE
	$(call stamp,$(FLOOR_SETTINGS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(OPENROAD_PY) flow/floorplan.py > $(FLOW_DIR)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/2_1_floorplan.log; exit 1; }
	@test -s $(FLOW_DIR)/2_1_floorplan.odb
	$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/2_2_floorplan.log flow/floorplan.tcl
	@test -s $@

# Power grid
$(FLOW_DIR)/3_pdn.stamp: $(FLOW_DIR)/2_floorplan.odb flow/load.tcl flow/pdn.tcl FORCE
	$(call stamp,)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.stamp
	$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/3_pdn.log flow/pdn.tcl
	@test -s $@

# Global placement
$(FLOW_DIR)/4_1_gpl.stamp: $(FLOW_DIR)/3_pdn.odb $(SDC_INPUTS) flow/load.tcl flow/global_place.tcl FORCE
	$(call stamp,$(GPL_SETTINGS))

$(FLOW_DIR)/4_1_gpl.odb: $(FLOW_DIR)/4_1_gpl.stamp
	$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/4_1_gpl.log flow/global_place.tcl
	@test -s $@

# Scan chains by location
$(FLOW_DIR)/4_2_stitch.stamp: $(FLOW_DIR)/4_1_gpl.odb flow/load.tcl flow/scan_stitch.py FORCE
	$(call stamp,)

$(FLOW_DIR)/4_2_stitched.odb: $(FLOW_DIR)/4_2_stitch.stamp
	$(OPENROAD_PY) flow/scan_stitch.py > $(FLOW_DIR)/logs/4_2_stitch.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/4_2_stitch.log; exit 1; }
	@grep '^scan_stitch' $(FLOW_DIR)/logs/4_2_stitch.log | head -3
	@test -s $@

# Design and timing repair
$(FLOW_DIR)/4_place.stamp: $(FLOW_DIR)/4_2_stitched.odb $(SDC_INPUTS) flow/load.tcl flow/place.tcl FORCE
	$(call stamp,$(REPAIR_SETTINGS))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.stamp
	$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/4_place.log flow/place.tcl
	@test -s $@

$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.odb flow/picture.py
	$(OPENROAD_PY) flow/picture.py > $(FLOW_DIR)/logs/4_picture.log 2>&1
	klayout -zz -r flow/picture.py >> $(FLOW_DIR)/logs/4_picture.log 2>&1

# A placement whose constraints name missing objects or leave endpoints
# unconstrained fails here on every call, though its database stays.
place-constraints: $(FLOW_DIR)/4_place.odb
	@! grep -E "WARNING STA-(036[0-9]|0471)" $(FLOW_DIR)/logs/4_place.log \
	  || { echo "place: the SDC names objects that do not exist"; exit 1; }
	@test ! -s $(FLOW_DIR)/reports/4_place_check_setup.txt \
	  || { cat $(FLOW_DIR)/reports/4_place_check_setup.txt; echo "place: check_setup found problems"; exit 1; }

check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	$(OPENROAD_PY) scripts/check_floorplan.py $(FLOW_DIR)/$(CHECK_STAGE).odb

early: $(FLOW_DIR)/4_place.odb
	@test -f $(EARLY_CONFIG) || { echo "$(EARLY_CONFIG) is missing"; exit 1; }
	signoff run $(EARLY_CONFIG) --early $(FLOW_DIR)/4_place.odb

clean-flow:
	rm -rf $(FLOW_DIR)

# Clock tree and global route
# The fast-corner Liberty has the slow list's names with FF for SS. The SRAM
# has only its typical view, which both corners share.
FF_LIBS        := $(foreach lib,$(SS_LIBS),$(if $(findstring _SS_,$(notdir $(lib))),$(subst _SS_,_FF_,$(lib)),$(lib)))
CTS_BUFFERS    ?= BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_WIRE_LAYER ?= M5
HOLD_MARGIN_PS ?= 10
HOLD_BUFFER_PCT ?= 30
# Setup slack that hold repair must leave on the paths it delays
HOLD_SETUP_GUARD_PS ?= 20
# Spine with one tap per logic column, padded to equal arrival
CLOCK_SPINE     ?= 1
CTS_PAD_BUFFERS ?= BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# SRAM clock ahead of the registers' mean, for the SRAM inputs' 50 ps hold
SRAM_CLOCK_LEAD_PS ?= 60
# Largest sink count of a clock gate before it is cloned (0: none)
GATE_CLONE_SINKS ?= 24
# Flops per window of a scan chain reordered by the clock tree (0: none),
# and the order within a window: arrival or tree; group deals the clk chains
# out again by the tree's leaf groups (flow/scan_restitch.tcl). On the
# rebuilt placement group cut the tree stage's hold buffers from 4,224 to
# 1,874 and left 99,138 cells at global route against 101,484 with tree
# (run record "Scan chains by leaf group").
SCAN_WINDOW ?= 32
SCAN_ORDER  ?= group
CTS_SETTINGS   = $(CTS_BUFFERS) $(CTS_WIRE_LAYER) $(HOLD_MARGIN_PS) $(HOLD_BUFFER_PCT) $(HOLD_SETUP_GUARD_PS) \
                 $(CLOCK_SPINE) $(CTS_PAD_BUFFERS) $(SRAM_CLOCK_LEAD_PS) $(GATE_CLONE_SINKS) $(SCAN_WINDOW) $(SCAN_ORDER) $(REPAIR_SETTINGS)
# Global-route capacity held back per layer; M2 carries the cells' pin access.
GRT_ADJUSTMENTS ?= M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25
GRT_REPAIR ?= 1
GRT_SETTINGS   = $(GRT_ADJUSTMENTS) $(GRT_REPAIR) $(HOLD_MARGIN_PS) $(HOLD_BUFFER_PCT) $(HOLD_SETUP_GUARD_PS) $(REPAIR_SETTINGS)

export FF_LIB_FILES = $(FF_LIBS)
export CTS_BUFFERS CTS_WIRE_LAYER HOLD_MARGIN_PS HOLD_BUFFER_PCT HOLD_SETUP_GUARD_PS GRT_ADJUSTMENTS GRT_REPAIR
export CLOCK_SPINE CTS_PAD_BUFFERS SRAM_CLOCK_LEAD_PS GATE_CLONE_SINKS SCAN_WINDOW SCAN_ORDER

.PHONY: cts grt
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb

$(FLOW_DIR)/5_cts.stamp: $(FLOW_DIR)/4_place.odb $(SDC_INPUTS) flow/load.tcl flow/cts.tcl flow/clock_report.tcl flow/clock_spine.tcl flow/gate_clones.tcl flow/scan_restitch.tcl FORCE
	$(call stamp,$(CTS_SETTINGS))

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.stamp
	$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/5_cts.log flow/cts.tcl
	@test -s $@

$(FLOW_DIR)/6_grt.stamp: $(FLOW_DIR)/5_cts.odb $(SDC_INPUTS) flow/load.tcl flow/global_route.tcl FORCE
	$(call stamp,$(GRT_SETTINGS))

$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/6_grt.stamp
	$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/6_grt.log flow/global_route.tcl
	@test -s $@

# Detailed route, filler and the GDS
# Detailed route runs in one session from the global route to the router's
# pass DRT_END_ITERATION (passes count from 0), and ends early when no
# violation is left. Passes 3 and later work only where violations are left.
# The last pass is bounded so that a route that does not converge still ends
# with a database and its violation report. A router started on a routed
# database (the ECO stage) routes only the nets without wires in its first
# three passes and then repairs violations as usual.
DRT_END_ITERATION ?= 8
# Filler and decaps in every Vt, since the filler placer fills each gap with
# cells of its neighbours' implant (DPL-0050 with the LVT list alone)
FILL_CELLS ?= $(foreach vt,$(VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
CELL_GDS   := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export DRT_END_ITERATION FILL_CELLS

.PHONY: route final gds
route: $(FLOW_DIR)/7_route.odb
final: $(FLOW_DIR)/8_final.odb
gds: $(FLOW_DIR)/8_final.gds

$(FLOW_DIR)/7_route.stamp: $(FLOW_DIR)/6_grt.odb flow/load.tcl flow/route.tcl FORCE
	$(call stamp,$(DRT_END_ITERATION))

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/7_route.stamp
	ROUTE_IN=6_grt ROUTE_OUT=7_route DRT_ITERATIONS=$(DRT_END_ITERATION) \
	  $(OPENROAD_TCL) -log $(FLOW_DIR)/logs/7_route.log flow/route.tcl
	@test -s $@

# Timing repair on the routed database with extracted parasitics (ECO)
# 1: slew, useful skew, setup and hold, with every changed cell's nets
# routed again; 0: none. Vt swaps lose their nets' wires to the incremental
# global router like any other change (217 open nets in the fifth pass, when
# they were spared), so their nets are routed again too. The fifth pass ran
# with 0, the seventh with 1 in both rounds (run record "Seventh pass: two
# ECO rounds to a clean route"), the eighth with 1 in the third.
ECO_REPAIR ?= 1
# Leaf clock buffers more than CLOCK_LEAF_UM from the median place of their
# registers move there; registers more than CLOCK_SPLIT_UM from it get a
# buffer of their own (flow/clock_leaves.tcl). On the global route of the
# fifth pass 25 and 40 took the clock pins over 70 ps of slew at SS from 42
# to 3 (global-route parasitics, 51 leaves split).
CLOCK_LEAF_UM  ?= 25
CLOCK_SPLIT_UM ?= 40
# Gate groups that capture setup misses get their clock later, up to this
# margin over the miss (flow/useful_skew.tcl; 0 to leave them). On the
# fifth pass's routed database, 20 delay cells took setup at SS from -33.7
# to -16.3 ps, the rest being on the free tree (a trial in a session of
# its own, without the other repairs); in the ECO stage, after the leaf
# moves and the slew repair, 23 did the same.
ECO_SKEW_MARGIN_PS ?= 8
# Setup margin of the ECO's repair: the nets that it routes again are timed
# on estimates until signoff extracts them, and the sixth pass's first
# stage run ended its repairs at +0.2 ps with no margin.
ECO_SETUP_MARGIN_PS ?= 5
# Moves of the ECO's setup repair
ECO_SETUP_MOVES ?= sizeup,buffer,vt_swap
# repair_design works to this share below the slew limit, since signoff's
# extraction of each corner differs a little from the flow's.
ECO_SLEW_MARGIN_PCT ?= 10
# The ECO's router routes the changed nets in its first three passes and
# then repairs what violations are left, up to this pass.
ECO_DRT_ITERATION ?= 8
# 1 takes the tree builder's non-default rules off its nets when the ECO
# routes. With the rules, the router's first pass on the repaired database
# took 69.8 minutes and left 8,388 violations; without, 16.8 and 3,684.
ECO_DROP_TREE_RULES ?= 1
# Router runs after a stop on a pin without an access point (DRT-1231)
ECO_DRT_RETRIES ?= 2
# Rounds of routing again the nets that the ECO's router left violations on
# (flow/eco_clean.tcl)
ECO_CLEAN_ROUNDS ?= 2
# Leaves whose register clock pins exceed this slew at TT (ps) are split
# into groups at most ECO_LEAF_SPAN_UM long (flow/eco_targets.tcl; 0 to
# leave them). Sign-off's limit is 60 ps; the split nets are timed on their
# old wires until the router, so the third round splits from 52 ps.
ECO_LEAF_SLEW_PS ?= 0
ECO_LEAF_SPAN_UM ?= 30
# Cell of the buffer that the ECO puts beside the driver of a net that
# still breaks the slew limit less ECO_SLEW_MARGIN_PCT on the extracted
# parasitics after repair_design (none to leave them)
ECO_SLEW_BUFFER ?= none
# Nets over that limit whose driver the repair may resize: 0 leaves them to
# the report; above 0 parts their loads into groups at most this wide (um),
# each behind an ECO_SLEW_BUFFER of its own (flow/eco_targets.tcl)
ECO_SLEW_SPLIT_UM ?= 0
export ECO_SETUP_MOVES ECO_REPAIR CLOCK_LEAF_UM CLOCK_SPLIT_UM ECO_SKEW_MARGIN_PS ECO_SETUP_MARGIN_PS ECO_SLEW_MARGIN_PCT ECO_DRT_ITERATION ECO_DRT_RETRIES ECO_DROP_TREE_RULES ECO_CLEAN_ROUNDS
export ECO_LEAF_SLEW_PS ECO_LEAF_SPAN_UM ECO_SLEW_BUFFER ECO_SLEW_SPLIT_UM
# The last ECO round's database goes to the final stage.
FINAL_IN ?= 7_eco4_clean
export FINAL_IN
.PHONY: eco
eco: $(FLOW_DIR)/$(FINAL_IN).odb

# One ECO round on a routed stage $(1): its parasitics, the repair and the
# router ($(2)), then the nets that the router left violations on routed
# again ($(2)_clean). The second round starts from the first's database and
# its own extraction, since the first round's routing moves the parasitics
# that its repair was judged on (in the seventh pass, setup +6.0 ps in the
# repair's timing came out -4.6 ps in sign-off's). $(3) holds the round's
# own settings: the second keeps port registers' groups out of the useful
# skew (ECO_SKEW_KEEP_PORTS, flow/useful_skew.tcl); the third moves no leaf
# buffers but splits the leaves that break the clock slew at TT and buffers
# the nets that break the slew limit on the extracted parasitics, the two
# misses that the second left (run record "Eighth pass: a third ECO round
# for the last slew misses").
define eco_round
$(FLOW_DIR)/$(2).stamp: $(FLOW_DIR)/$(1).odb $(SDC_INPUTS) flow/load.tcl flow/extract.tcl flow/eco.tcl flow/clock_leaves.tcl \
    flow/eco_targets.tcl flow/clock_spine.tcl flow/clock_report.tcl flow/useful_skew.tcl flow/route_retry.tcl FORCE
	$$(call stamp,$$(ECO_REPAIR) $$(CLOCK_LEAF_UM) $$(CLOCK_SPLIT_UM) $$(ECO_LEAF_SLEW_PS) $$(ECO_LEAF_SPAN_UM) $$(ECO_SLEW_BUFFER) $$(ECO_SKEW_MARGIN_PS) $$(ECO_SETUP_MARGIN_PS) $$(ECO_SLEW_MARGIN_PCT) $$(CTS_PAD_BUFFERS) $$(ECO_DRT_ITERATION) $$(ECO_DRT_RETRIES) $$(ECO_DROP_TREE_RULES) $(3) $$(HOLD_MARGIN_PS) $$(HOLD_BUFFER_PCT) $$(HOLD_SETUP_GUARD_PS) $$(REPAIR_SETTINGS) $$(DRT_END_ITERATION))

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(2).stamp
	EXTRACT_STAGE=$(1) $$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/$(1)_extract.log flow/extract.tcl
	ECO_IN=$(1) ECO_OUT=$(2) $(3) $$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/$(2).log flow/eco.tcl
	@test -s $$@

$(FLOW_DIR)/$(2)_clean.stamp: $(FLOW_DIR)/$(2).odb flow/load.tcl flow/eco_clean.tcl flow/route_retry.tcl FORCE
	$$(call stamp,$$(ECO_CLEAN_ROUNDS) $$(ECO_DRT_ITERATION) $$(ECO_DRT_RETRIES))

$(FLOW_DIR)/$(2)_clean.odb: $(FLOW_DIR)/$(2)_clean.stamp
	CLEAN_IN=$(2) CLEAN_OUT=$(2)_clean $$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/$(2)_clean.log flow/eco_clean.tcl
	@test -s $$@
endef
$(eval $(call eco_round,7_route,7_eco,ECO_SKEW_KEEP_PORTS=0))
# ECO_SKEW_FREE=1 also pads the clock pins of registers on the free tree
# that miss setup. In the eleventh pass's second round it took setup from
# -89.7 to -47.6 ps, and the session then stopped in the setup repair
# (segmentation fault) and, with buffering off, later under
# set_case_analysis (heap corruption), so no round uses it yet.
$(eval $(call eco_round,7_eco_clean,7_eco2,ECO_SKEW_KEEP_PORTS=1))
$(eval $(call eco_round,7_eco2_clean,7_eco3,ECO_SKEW_KEEP_PORTS=1 CLOCK_LEAF_UM=0 ECO_LEAF_SLEW_PS=52 ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_L))
# The fourth parts the loads of nets that still break the slew limit less
# the margin and whose driver the repair may resize, each group behind a
# buffer of its own: after the third round, sign-off found the far branch
# of a scan-enable net over the limit (run record "Thirteenth pass: the
# scan-enable branch and sign-off").
$(eval $(call eco_round,7_eco3_clean,7_eco4,ECO_SKEW_KEEP_PORTS=1 CLOCK_LEAF_UM=0 ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_L ECO_SLEW_SPLIT_UM=30))

$(FLOW_DIR)/8_final.stamp: $(FLOW_DIR)/$(FINAL_IN).odb flow/load.tcl flow/final.tcl FORCE
	$(call stamp,$(FILL_CELLS) $(FINAL_IN))

$(FLOW_DIR)/8_final.odb: $(FLOW_DIR)/8_final.stamp
	$(OPENROAD_TCL) -log $(FLOW_DIR)/logs/8_final.log flow/final.tcl
	@test -s $@

# The layer map and LEF list of the platform's KLayout technology, with the
# LEF paths relative to the DEF's folder, as KLayout reads them
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(FLOW_DIR)

# The SRAMs have an abstract and no layout, so their cells stay empty.
$(FLOW_DIR)/8_final.gds: $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_DIR)/8_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/8_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/8_gds.log; exit 1; }
	@test -s $@

# Hand-off views: GDS, LEF, netlist, SPEF, SDC by mode and Liberty at SS and FF
VIEWS_DIR ?= build/views
export VIEWS_DIR
# A part's outputs are removed before it runs, so that a part that stops
# leaves no earlier view behind, and each must be written and not empty.
define view_run
	@rm -f $(addprefix $(VIEWS_DIR)/,$(2))
	VIEW=$(1) $(OPENROAD_TCL) -log $(FLOW_DIR)/logs/views_$(1).log flow/views.tcl
	@for file in $(addprefix $(VIEWS_DIR)/,$(2)); do \
	  test -s $$file || { echo "views: the $(1) part wrote no $$file"; exit 1; }; done
endef

.PHONY: views
views: $(FLOW_DIR)/8_final.gds $(FLOW_DIR)/8_final.odb flow/views.tcl $(SDC_INPUTS)
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	$(call view_run,physical,demod_slice.v demod_slice.lef demod_slice.spef)
	$(call view_run,func,demod_slice_func.sdc)
	$(call view_run,shift,demod_slice_shift.sdc)
	$(call view_run,slow,demod_slice_slow.lib)
	$(call view_run,fast,demod_slice_fast.lib)
	@rm -f $(VIEWS_DIR)/demod_slice.gds
	cp $(FLOW_DIR)/8_final.gds $(VIEWS_DIR)/demod_slice.gds
	@test -s $(VIEWS_DIR)/demod_slice.gds || { echo "views: no $(VIEWS_DIR)/demod_slice.gds"; exit 1; }
	@ls -l $(VIEWS_DIR)

$(FLOW_DIR)/8_final.png: $(FLOW_DIR)/8_final.odb flow/picture.py
	PICTURE_STAGE=8_final $(OPENROAD_PY) flow/picture.py > $(FLOW_DIR)/logs/8_picture.log 2>&1
	PICTURE_STAGE=8_final klayout -zz -r flow/picture.py >> $(FLOW_DIR)/logs/8_picture.log 2>&1
