# TPMI selector, RTL to layout

include tools/tools.mk

DESIGN    := tpmi_sel
THREADS   ?= 8
BUILD_DIR ?= build/$(DESIGN)
# sources as design.json lists them, else the package and every file under rtl/
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
               rtl/tpmi_pkg.sv $(sort $(filter-out rtl/tpmi_pkg.sv,$(wildcard rtl/*.sv rtl/generated/*.sv))))

# kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
MACROS       := fakeram_256x64 fakeregfile_128x64

cell_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib, \
              $(LIB_DIR)/asap7sc7p5t_$(group))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export DESIGN THREADS BUILD_DIR PLATFORM_DIR
export RTL_FILES
export TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export SLOW_LIBS  := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(MACRO_LIBS)
export FAST_LIBS  := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(MACRO_LIBS)
export SDC_FUNC   := $(abspath constraints/func.sdc)
# Core period of the speed grade, in ps, which the constraints read. The layout is closed at the
# faster grade (1597.44 MHz) and signed off at both; CORE_PERIOD=678.168 gives the base grade.
CORE_PERIOD_BASE := 678.168
CORE_PERIOD_FAST := 626.001
export CORE_PERIOD ?= $(CORE_PERIOD_FAST)

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the others follow the kit's own list.
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7*
# SLVT cells are barred from every step but setup repair, which swaps them in on failing paths only.
# Setting SLVT_SETUP_REPAIR to 0 bars them from setup repair too.
export SLVT_DONT_USE  ?= *_ASAP7_75t_SL
export SLVT_SETUP_REPAIR ?= 1

# synthesis
export SYNTH_LIBS       := $(call cell_libs,LVT,SS) $(MACRO_LIBS)
export SYNTH_LEFS       := $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(MACRO_LEFS)
export SYNTH_SDC        := $(SDC_FUNC)
export SYNTH_EFFORT     ?= 2
export SYNTH_NETLIST    := $(BUILD_DIR)/synth.v
export SYNTH_REPORT_DIR := $(BUILD_DIR)/reports

# floorplan
# UTILIZATION sizes the L-shaped core from the netlist and the spare groups when DIE_WIDTH and
# DIE_HEIGHT are empty. The outline is fixed at the RTL freeze of release 2.0, where UTILIZATION 63
# gave this die from the netlist synthesized at the faster grade. Release 1.0 used 228.528 by
# 228.96, releases 1.1 and 1.2 216.864 by 218.16, releases 1.3 and 1.4 217.728 by 218.16.
export UTILIZATION ?= 63
export ASPECT      ?= 1.0
export DIE_WIDTH   ?= 220.32
export DIE_HEIGHT  ?= 220.32
export MACRO_HALO  ?= 1.08
export SRAM_CHANNEL ?= 16.2
export SCAN_CHAINS ?= 16
# Pins stand where release 2.0 put them. An empty PIN_MAP places them afresh in their regions.
export PIN_MAP ?= flow/pin_map.txt
# each lane's region holds its cells at this utilization
export LANE_UTILIZATION ?= 55
# reset synchronizer flops stay off the chains
export SCAN_EXCLUDE ?= *u_rst_sync*
# Width of the window along a band in which the chains take the clock leaves from the latest to the
# earliest, in um. A window spans a few leaves, so the links stay short.
export SCAN_LEAF_WINDOW ?= 21.6

# placement
export PLACE_DENSITY ?= 0.70
# Spare groups of 17 cells, for about 1% of the synthesized cells (see the specification).
export SPARE_GROUPS ?= 48

# Clock tree net that feeds each bank copy gate: its fill gate's leaf, or the net above that leaf.
# From above, the active bank is clocked one buffer ahead of the fill bank, which meets the copy's
# hold without hold cells (see the specification's section on clock trees).
export COPY_GATE_FEED ?= above
# Sinks a leaf buffer of the clock tree drives at most. The tree builder otherwise takes the limit of
# 24 loads that the lane registers need, which no clock net does, and the gated pipelines' small
# clusters then cost 350 tree buffers (specification, Layout of the gates).
export CTS_CLUSTER_SIZE ?= 40
# Tree levels above the nearest register leaf from which each SRAM clock gate is fed. The gate and the
# buffer at the SRAM pin take the place of that many tree buffers.
export MACRO_GATE_FEED ?= 2
# Largest offset, in ps at the slow corner on placement wires, of a port register's clock from the mean
# arrival of its clock's registers. The tree step moves a register further off to a leaf near the mean.
export PORT_SKEW_TARGET ?= 15
# Hold slack that repair keeps in hand after the tree and after global routing, in ps. Scan links
# within one clock leaf have no skew and 8 to 15 ps of hold slack of their own, so a larger margin
# pads about a thousand of them for nothing. The ECO stage repairs the rest on extracted wires with
# its own margin of 8 ps, so the earlier stages keep the same: at 10 ps the layout with release 2.0's
# pins came out 8 um2 over the utilization bound (66.02%), at 8 ps it reads 65.8%.
export HOLD_SLACK_MARGIN ?= 8
# Setup and hold slack that the ECO keeps in hand on the extracted wires, in ps. The stages extract as
# sign-off does, and the flow's timer then reads hold at the SRAM inputs at most 0.8 ps better than
# sign-off's (runs/029), so these margins hold sign-off at the faster grade to release 2.0's +14.5 ps
# of setup and +6.8 ps of hold.
export ECO_SETUP_MARGIN ?= 16
export ECO_HOLD_MARGIN ?= 8
# delay cells that hold repair may use
export HOLD_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

STAGES := floorplan place cts route eco final
STAMP   = $(BUILD_DIR)/stamps
LOGS    = $(BUILD_DIR)/logs

FLOW_COMMON := flow/load.tcl flow/save.tcl flow/extract.tcl $(SDC_FUNC) tools/pnr_hooks.tcl

# content stamps: a stamp is rewritten only when the hash of its inputs and settings changes
# The grade's period is a setting of every stage, since each reads the constraints.
define stamp
	@mkdir -p $(STAMP)
	@{ sha256sum $(1); printf '%s\n' '$(2)' 'CORE_PERIOD $(CORE_PERIOD)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: $(notdir $@) inputs changed"; fi
endef

# run one stage with time and memory logged
define run_stage
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@echo "make: $(1) started"
	/usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -o $(LOGS)/$(1).time $(2) 2>&1 | tee $(LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
	@cat $(LOGS)/$(1).time
endef
SHELL := /bin/bash
# A stage that fails leaves no database behind for the next one to read.
.DELETE_ON_ERROR:

.PHONY: grade-timing spares-picture copy-clocks synth-units views views-check views-check-fails readme-picture units-picture all synth floorplan place cts route final gds layout picture floorplan-picture versions clean script FORCE
all: gds
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
layout: place picture
picture: $(BUILD_DIR)/reports/place.png
floorplan-picture: $(BUILD_DIR)/reports/floorplan.png

# cells and registers by module, from a synthesis that keeps every module
synth-units:
	@mkdir -p $(BUILD_DIR)/units/reports
	SYNTH_NETLIST=$(BUILD_DIR)/units/synth.v SYNTH_REPORT_DIR=$(BUILD_DIR)/units/reports $(SYNTH_UNITS_RUN) 2>&1 | tee $(BUILD_DIR)/units/synth.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/cells_by_module.py $(BUILD_DIR)/units/reports/synth_cells_by_module.rpt --depth 3

$(STAMP)/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FUNC),$(SYNTH_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT))
$(BUILD_DIR)/synth.v: $(STAMP)/synth
	$(call run_stage,synth,$(SYNTH_RUN))

$(STAMP)/floorplan: FORCE $(BUILD_DIR)/synth.v
	$(call stamp,$(BUILD_DIR)/synth.v flow/floorplan.tcl flow/pins.tcl $(PIN_MAP) flow/pdn.tcl flow/scan.tcl flow/lanes.tcl flow/spares.tcl $(FLOW_COMMON),\
	  $(UTILIZATION) $(ASPECT) $(DIE_WIDTH) $(DIE_HEIGHT) $(MACRO_HALO) $(SRAM_CHANNEL) $(SCAN_CHAINS) $(LANE_UTILIZATION) $(SPARE_GROUPS) $(PIN_MAP))
$(STAMP)/place: FORCE $(BUILD_DIR)/floorplan.odb
	$(call stamp,$(BUILD_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON),$(PLACE_DENSITY) $(SPARE_GROUPS) $(SLVT_DONT_USE) $(SLVT_SETUP_REPAIR))
$(STAMP)/cts: FORCE $(BUILD_DIR)/place.odb
	$(call stamp,$(BUILD_DIR)/place.odb flow/cts.tcl flow/scan.tcl flow/spares.tcl flow/balance.tcl $(FLOW_COMMON),$(COPY_GATE_FEED) $(MACRO_GATE_FEED) $(SCAN_LEAF_WINDOW) $(CTS_CLUSTER_SIZE) $(PORT_SKEW_TARGET) $(SLVT_DONT_USE) $(SLVT_SETUP_REPAIR) $(HOLD_SLACK_MARGIN) $(HOLD_CELLS))
$(STAMP)/route: FORCE $(BUILD_DIR)/cts.odb
	$(call stamp,$(BUILD_DIR)/cts.odb flow/route.tcl $(FLOW_COMMON),$(SLVT_DONT_USE) $(SLVT_SETUP_REPAIR) $(HOLD_SLACK_MARGIN) $(HOLD_CELLS))
$(STAMP)/eco: FORCE $(BUILD_DIR)/route.odb
	$(call stamp,$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef flow/eco.tcl flow/balance.tcl $(FLOW_COMMON),$(SLVT_DONT_USE) $(SLVT_SETUP_REPAIR) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(HOLD_CELLS))
$(STAMP)/final: FORCE $(BUILD_DIR)/eco.odb
	$(call stamp,$(BUILD_DIR)/eco.odb flow/final.tcl flow/balance.tcl $(FLOW_COMMON),)

# each stage starts from the database of the one before, which its stamp hashes once it is built
$(BUILD_DIR)/floorplan.odb: $(STAMP)/floorplan $(BUILD_DIR)/synth.v
$(BUILD_DIR)/place.odb: $(STAMP)/place $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/cts.odb: $(STAMP)/cts $(BUILD_DIR)/place.odb
$(BUILD_DIR)/route.odb: $(STAMP)/route $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/eco.odb: $(STAMP)/eco $(BUILD_DIR)/route.odb
$(BUILD_DIR)/final.odb: $(STAMP)/final $(BUILD_DIR)/eco.odb
$(foreach stage,$(STAGES),$(BUILD_DIR)/$(stage).odb): $(BUILD_DIR)/%.odb:
	$(call run_stage,$*,env STAGE=$* $(PNR_RUN) flow/$*.tcl)

# GDS: the cells' layouts merged into the routed DEF
# The kit has no layout of the fake memories, so their cells stay empty.
GDS_ALLOW_EMPTY ?= fake.*
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py
	@mkdir -p $(LOGS)
	python3 flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --def $(BUILD_DIR)/final.def --gds $(CELL_GDS) --top $(DESIGN) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
	  2>&1 | tee $(LOGS)/gds.log; test $${PIPESTATUS[0]} -eq 0

# setup slack by path class at the grade's period, from a routed stage's SPEF or, with
# GRADE_SPEF=placement, from a placed stage's estimated wires
GRADE_STAGE ?= final
GRADE_SPEF  ?= $(BUILD_DIR)/$(GRADE_STAGE).spef
GRADE_OUT   ?= $(BUILD_DIR)/reports/grade_$(GRADE_STAGE)_$(CORE_PERIOD)
grade-timing:
	env TIMING_DB=$(BUILD_DIR)/$(GRADE_STAGE).odb TIMING_SPEF=$(GRADE_SPEF) TIMING_OUT=$(GRADE_OUT) \
	  $(PNR_RUN) scripts/grade_timing.tcl > $(BUILD_DIR)/logs/grade_$(GRADE_STAGE).log 2>&1 || \
	  { tail -5 $(BUILD_DIR)/logs/grade_$(GRADE_STAGE).log; exit 1; }
	python3 scripts/timing_classes.py $(GRADE_OUT)

# clock arrivals, hold slack and hold cells of the product buffer's bank copy
COPY_STAGE ?= final
copy-clocks:
	@test -f $(BUILD_DIR)/$(COPY_STAGE).odb || { echo "copy-clocks: no $(BUILD_DIR)/$(COPY_STAGE).odb"; exit 1; }
	env CHECK_STAGE=$(COPY_STAGE) COPY_REPORT=$(BUILD_DIR)/reports/copy_clocks_$(COPY_STAGE).rpt $(PNR_RUN) scripts/copy_clocks.tcl

# pictures of the floorplan and of the placed layout
$(BUILD_DIR)/reports/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	env PICTURE_STAGE=$* $(VIEW_RUN) -log $(LOGS)/$*.picture.log flow/picture.tcl

# hand-off views: LEF, Liberty at SS and FF (one corner a session), netlist, SPEF, SDC of each grade
# and mode, and GDS
BASE_GRADE := VIEW_GRADE=tpmi_sel CORE_PERIOD=$(CORE_PERIOD_BASE)
FAST_GRADE := VIEW_GRADE=tpmi_sel_1597 CORE_PERIOD=$(CORE_PERIOD_FAST)
SDC_SHIFT := $(abspath constraints/shift.sdc)
VIEWS_DIR  = $(BUILD_DIR)/views
VIEWS_INPUTS ?= $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
views: $(VIEWS_INPUTS) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	env $(BASE_GRADE) VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=$(SDC_FUNC) $(PNR_RUN) flow/views.tcl
	env $(BASE_GRADE) VIEW_CORNER=fast VIEW_MODE=func VIEW_SDC=$(SDC_FUNC) $(PNR_RUN) flow/views.tcl
	env $(BASE_GRADE) VIEW_CORNER=slow VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT) $(PNR_RUN) flow/views.tcl
	env $(FAST_GRADE) VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=$(SDC_FUNC) $(PNR_RUN) flow/views.tcl
	env $(FAST_GRADE) VIEW_CORNER=slow VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT) $(PNR_RUN) flow/views.tcl
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/tpmi_sel.spef
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/tpmi_sel.gds
	echo "LANES $$(sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/tpmi_sel.sv)" > $(VIEWS_DIR)/lanes.txt
	@echo "views: lane count $$(cat $(VIEWS_DIR)/lanes.txt)"; ls -l $(VIEWS_DIR)

# read the views back: file checks, the router on the abstract and timing models against the
# layout's own port timing, and the simulator on the netlist through the reset bench
VIEWS_CHECK = $(BUILD_DIR)/views_check
views-check:
	@mkdir -p $(VIEWS_CHECK)/sim; status=0; \
	echo "views-check: files"; \
	python3 scripts/check_views.py --views $(VIEWS_DIR) --layout $(BUILD_DIR) || status=1; \
	for corner in slow fast; do for source in views layout; do \
	  echo "views-check: $$source at the $$corner corner in the router"; \
	  env $(BASE_GRADE) VIEW_CORNER=$$corner VIEW_SOURCE=$$source VIEW_LEF=$(VIEWS_DIR)/tpmi_sel.lef ARCS_DIR=$(VIEWS_CHECK) \
	    $(PNR_RUN) scripts/read_views.tcl > $(VIEWS_CHECK)/read_$${source}_$$corner.log 2>&1 || status=1; \
	  grep "^read views: \(PASS\|FAIL\|wrote\)" $(VIEWS_CHECK)/read_$${source}_$$corner.log || status=1; \
	done; done; \
	echo "views-check: port timing of the models against the layout"; \
	python3 scripts/check_views.py --views $(VIEWS_DIR) --layout $(BUILD_DIR) --arcs $(VIEWS_CHECK) || status=1; \
	echo "views-check: netlist in the simulator"; \
	python3 scripts/cell_models.py --kit $(CELL_KIT) --netlist $(VIEWS_DIR)/tpmi_sel.v -o $(VIEWS_CHECK)/sim/cells.v && \
	python3 scripts/reset_probes.py $(VIEWS_DIR)/tpmi_sel.v -o $(VIEWS_CHECK)/sim/reset_probes.svh && \
	$(SIM) run --top reset_x_tb -DGATE +incdir+$(VIEWS_CHECK)/sim $(VIEWS_CHECK)/sim/cells.v $(SIM_MACROS) \
	  $(VIEWS_DIR)/tpmi_sel.v tb/reset_x_tb.sv > $(VIEWS_CHECK)/sim/reset_x.log 2>&1 || status=1; \
	tail -2 $(VIEWS_CHECK)/sim/reset_x.log; \
	if [ $$status -eq 0 ]; then echo "views-check: PASSED"; else echo "views-check: FAILED"; fi; \
	exit $$status

# A pin moved into the notch and the fast model read at SS must both fail.
views-check-fails:
	@mkdir -p $(VIEWS_CHECK)/bad; status=0; \
	sed '/PIN ch_data\[0\]$$/,/END ch_data\[0\]$$/s/RECT .*/RECT  200 200 200.084 200.024 ;/' \
	  $(VIEWS_DIR)/tpmi_sel.lef > $(VIEWS_CHECK)/bad/notch_pin.lef; \
	if python3 scripts/check_views.py --views $(VIEWS_DIR) --layout $(BUILD_DIR) --lef $(VIEWS_CHECK)/bad/notch_pin.lef \
	     > $(VIEWS_CHECK)/bad/notch_pin.log 2>&1; then \
	  echo "views-check-fails: FAILED, the check passed a pin inside the notch"; status=1; \
	fi; \
	grep -A1 "FAIL" $(VIEWS_CHECK)/bad/notch_pin.log; \
	grep -q "FAIL notch" $(VIEWS_CHECK)/bad/notch_pin.log && grep -q "FAIL pins_def" $(VIEWS_CHECK)/bad/notch_pin.log || \
	  { echo "views-check-fails: FAILED, the moved pin was not named"; status=1; }; \
	env $(BASE_GRADE) VIEW_CORNER=slow VIEW_SOURCE=views VIEW_LEF=$(VIEWS_DIR)/tpmi_sel.lef VIEW_LIB=$(VIEWS_DIR)/tpmi_sel_fast.lib \
	  ARCS_DIR=$(VIEWS_CHECK)/bad $(PNR_RUN) scripts/read_views.tcl > $(VIEWS_CHECK)/bad/read_fast_as_slow.log 2>&1; \
	cp $(VIEWS_CHECK)/arcs_layout_slow.txt $(VIEWS_CHECK)/bad/ || status=1; \
	if python3 scripts/check_views.py --views $(VIEWS_DIR) --layout $(BUILD_DIR) --arcs $(VIEWS_CHECK)/bad \
	     > $(VIEWS_CHECK)/bad/arcs.log 2>&1; then \
	  echo "views-check-fails: FAILED, the comparison passed the fast model at SS"; status=1; \
	fi; \
	grep -A8 "FAIL arcs_slow" $(VIEWS_CHECK)/bad/arcs.log || { echo "views-check-fails: FAILED, no SS figure was off"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "views-check-fails: PASSED, the check rejected the notch pin and the wrong corner"; fi; \
	exit $$status

# pictures of the final layout coloured by unit, with a legend: the README's small one and a large
# one for runs/, committed with these rules as their generator
README_PICTURE ?= runs/layout.png
UNITS_PICTURE  ?= runs/layout_units.png
UNIT_PICTURE    = python3 flow/unit_picture.py --def $(BUILD_DIR)/final.def --netlist $(BUILD_DIR)/final.v \
                    --lef $(CELL_LEFS) $(MACRO_LEFS)
readme-picture: $(BUILD_DIR)/final.odb flow/unit_picture.py
	$(UNIT_PICTURE) --width 720 -o $(README_PICTURE)
units-picture: $(BUILD_DIR)/final.odb flow/unit_picture.py
	$(UNIT_PICTURE) --width 2400 -o $(UNITS_PICTURE)
# the spare cells on the final layout, with their report by type and unit region
SPARES_PICTURE ?= runs/layout_spares.png
spares-picture: $(BUILD_DIR)/final.odb flow/spare_picture.py
	python3 flow/spare_picture.py --def $(BUILD_DIR)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) --groups $(SPARE_GROUPS) \
	  --width 1600 --report $(BUILD_DIR)/reports/spares.rpt -o $(SPARES_PICTURE)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)

# run a script of your own in a stage's setting: make script STAGE=place SCRIPT=my.tcl
script:
	env STAGE=$(STAGE) $(PNR_RUN) $(SCRIPT)

include ci.mk

# own sign-off checks
include signoff.mk

