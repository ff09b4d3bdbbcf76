# =============================================================================
# Makefile : from the RTL to sign-off
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

PRED_POINTS ?= 33
BUILD       ?= build/flow
STAMPS      := $(BUILD)/stamps

# =============================================================================
# Kits
# =============================================================================

SRAM            := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT        := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY130_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SKY130_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEF        := $(BUILD)/views/$(SRAM).lef
SRAM_LIB        := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB_LIMITED := $(BUILD)/views/$(SRAM)_TT_1p8V_25C_limited.lib

IHP_SLOW_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_SRAM_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
IHP_TECH_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# =============================================================================
# Sources
# =============================================================================

RTL_COMMON ?= $(sort $(wildcard rtl/*.sv))
RTL_SKY130 ?= $(RTL_COMMON) $(sort $(wildcard rtl/sky130/*.sv))
RTL_IHP    ?= $(RTL_COMMON) $(sort $(wildcard rtl/ihp/*.sv))
SDC        := constraints/yucamane_irc.sdc
LAYOUT_TCL := flow/settings.tcl flow/common.tcl

NETLIST     := $(BUILD)/synth/yucamane_irc.v
NETLIST_IHP := $(BUILD)/synth_ihp/yucamane_irc.v

export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC     := $(SDC)

.PHONY: all sram-views synth synth-ihp floorplan power scan place route-global placed-picture \
        equivalence equivalence-final equivalence-final-bad early check-floorplan check-floorplan-final check-floorplan-final-bad check-floorplan-bad \
        check-route pin-contacts-bad clean-flow FORCE

all: place check-floorplan

# =============================================================================
# Stamps
# =============================================================================

# $(call stamp,NAME,FILES,WORDS) rewrites STAMPS/NAME.hash only when the
# contents of FILES or the WORDS change, so a stage reruns on content alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; then rm $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).hash; fi
endef

# $(call timed,NAME,COMMAND) runs COMMAND into BUILD/logs/NAME.log
define timed
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): running"
	@start=$$(date +%s); \
	 if ! $(2) > $(BUILD)/logs/$(1).log 2>&1; then tail -25 $(BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; fi; \
	 seconds=$$(( $$(date +%s) - start )); \
	 echo "$(1): $$seconds s"; echo "$(1) $$seconds" >> $(BUILD)/reports/times.txt
endef

FORCE:

.DELETE_ON_ERROR:

# $(call matched,NAME) fails where a constraint of stage NAME matched nothing
define matched
	@if grep -E $(LAYOUT_SDC_MISS) $(BUILD)/logs/$(1).log; then \
	     echo "$(1): a constraint matches nothing"; rm -f $@; exit 1; fi
endef

# =============================================================================
# SRAM views
# =============================================================================

sram-views: $(SRAM_LEF) $(SRAM_LIB) $(SRAM_LIB_LIMITED)

$(STAMPS)/views.hash: FORCE
	$(call stamp,views,flow/sram_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib,)

$(SRAM_LEF) $(SRAM_LIB) $(SRAM_LIB_LIMITED) &: $(STAMPS)/views.hash
	python3 flow/sram_views.py --lef $(SRAM_KIT)/lef/$(SRAM).lef \
	    --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib --out $(BUILD)/views

# =============================================================================
# Synthesis
# =============================================================================

synth: $(NETLIST)

$(STAMPS)/synth.hash: FORCE $(SRAM_LIB)
	$(call stamp,synth,$(RTL_SKY130) tools/synth.tcl tools/tools.mk $(SDC) $(SRAM_LIB),$(PRED_POINTS) $(RTL_SKY130))

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(BUILD)/synth
	$(call timed,synth,env SYNTH_OUTPUT=$(BUILD)/synth PRED_POINTS=$(PRED_POINTS) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBERTY="$(SKY130_SLOW_LIB) $(SRAM_LIB)" SYNTH_TECH_LEF=$(SKY130_TECH_LEF) \
	    SYNTH_DONT_USE="$(SKY130_DONT_USE)" SYNTH_SOURCES="$(RTL_SKY130)" SYNTH_SDC=$(SDC) $(SYNTH))
	@grep -h $(SYNTH_SUMMARY) $(BUILD)/logs/synth.log || true

synth-ihp: $(NETLIST_IHP)

$(STAMPS)/synth_ihp.hash: FORCE
	$(call stamp,synth_ihp,$(RTL_IHP) tools/synth.tcl tools/tools.mk $(SDC),$(PRED_POINTS) $(RTL_IHP))

$(NETLIST_IHP): $(STAMPS)/synth_ihp.hash
	@mkdir -p $(BUILD)/synth_ihp
	$(call timed,synth_ihp,env SYNTH_OUTPUT=$(BUILD)/synth_ihp PRED_POINTS=$(PRED_POINTS) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBERTY="$(IHP_SLOW_LIB) $(IHP_SRAM_LIB)" SYNTH_TECH_LEF=$(IHP_TECH_LEF) \
	    SYNTH_DONT_USE="$(IHP_DONT_USE)" SYNTH_SOURCES="$(RTL_IHP)" SYNTH_SDC=$(SDC) $(SYNTH))
	@grep -h $(SYNTH_SUMMARY) $(BUILD)/logs/synth_ihp.log || true

# =============================================================================
# Layout
# =============================================================================

floorplan: $(BUILD)/1_floorplan.odb
power:     $(BUILD)/2_power.odb
scan:      $(BUILD)/3_scan.odb
place:     $(BUILD)/4_place.odb
route-global: $(BUILD)/4_route_global.odb

$(STAMPS)/floorplan.hash: FORCE $(NETLIST) $(SRAM_LEF) $(SRAM_LIB)
	$(call stamp,floorplan,flow/floorplan.tcl $(LAYOUT_TCL) $(SDC) $(NETLIST) $(SRAM_LEF) $(SRAM_LIB),)

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call timed,floorplan,$(LAYOUT) flow/floorplan.tcl)
	$(call matched,floorplan)

$(STAMPS)/power.hash: FORCE $(BUILD)/1_floorplan.odb
	$(call stamp,power,flow/power.tcl $(LAYOUT_TCL) $(BUILD)/1_floorplan.odb,)

$(BUILD)/2_power.odb: $(STAMPS)/power.hash
	$(call timed,power,$(LAYOUT) flow/power.tcl)

$(STAMPS)/scan.hash: FORCE $(BUILD)/2_power.odb
	$(call stamp,scan,flow/scan.tcl $(LAYOUT_TCL) $(BUILD)/2_power.odb,)

$(BUILD)/3_scan.odb: $(STAMPS)/scan.hash
	$(call timed,scan,$(LAYOUT) flow/scan.tcl)

$(STAMPS)/place.hash: FORCE $(BUILD)/3_scan.odb
	$(call stamp,place,flow/place.tcl $(LAYOUT_TCL) $(SDC) $(BUILD)/3_scan.odb,)

$(BUILD)/4_place.odb $(BUILD)/placed.def $(BUILD)/placed.v &: $(STAMPS)/place.hash
	$(call timed,place,$(LAYOUT) flow/place.tcl)
	$(call matched,place)
	@head -2 $(BUILD)/reports/place_timing.rpt

# Global route of the placement, judged for congestion before the clock tree
$(STAMPS)/route_global.hash: FORCE $(BUILD)/4_place.odb
	$(call stamp,route_global,flow/route_global.tcl tools/routability.tcl $(LAYOUT_TCL) $(SDC) $(BUILD)/4_place.odb,)

$(BUILD)/4_route_global.odb: $(STAMPS)/route_global.hash
	$(call timed,route_global,$(LAYOUT) flow/route_global.tcl)
	@echo "route overflow $$($(ROUTE_OVERFLOW) $(BUILD)/reports/route_global.rpt)"
	@echo "routability: $$($(ROUTABILITY) $(BUILD)/reports/routability.rpt)"
	@head -2 $(BUILD)/reports/route_global_timing.rpt

# =============================================================================
# Scan chains, clock tree and routing
# =============================================================================

.PHONY: stitch cts route-guides route eco gds views layout layout-picture

ROUTE_TCL := flow/settings_route.tcl flow/corners.tcl $(LAYOUT_TCL) $(SRAM_LIB_LIMITED)
OPEN_TCL  := flow/extraction.tcl flow/extract.tcl flow/antennas.tcl flow/antenna_margin.py

stitch:       $(BUILD)/5_stitch.odb
cts:          $(BUILD)/6_cts.odb
route-guides: $(BUILD)/7_route_guides.odb
route:        $(BUILD)/8_route.odb
eco:          $(BUILD)/final.def

$(STAMPS)/stitch.hash: FORCE $(BUILD)/4_place.odb
	$(call stamp,stitch,flow/stitch.tcl $(ROUTE_TCL) $(SDC) $(BUILD)/4_place.odb,)

$(BUILD)/5_stitch.odb $(BUILD)/scan_chains.tsv &: $(STAMPS)/stitch.hash
	$(call timed,stitch,$(LAYOUT) flow/stitch.tcl)

$(STAMPS)/cts.hash: FORCE $(BUILD)/5_stitch.odb
	$(call stamp,cts,flow/cts.tcl $(ROUTE_TCL) $(SDC) $(BUILD)/5_stitch.odb,)

$(BUILD)/6_cts.odb: $(STAMPS)/cts.hash
	$(call timed,cts,$(LAYOUT) flow/cts.tcl)
	$(call matched,cts)
	@head -3 $(BUILD)/reports/cts_timing.rpt

$(STAMPS)/route_guides.hash: FORCE $(BUILD)/6_cts.odb
	$(call stamp,route_guides,flow/route_guides.tcl $(ROUTE_TCL) $(SDC) $(BUILD)/6_cts.odb,)

$(BUILD)/7_route_guides.odb: $(STAMPS)/route_guides.hash
	$(call timed,route_guides,$(LAYOUT) flow/route_guides.tcl)
	$(call matched,route_guides)
	@head -6 $(BUILD)/reports/route_guides_timing.rpt

$(STAMPS)/route.hash: FORCE $(BUILD)/7_route_guides.odb
	$(call stamp,route,flow/route.tcl tools/router.tcl tools/mend.tcl $(ROUTE_TCL) $(SDC) $(BUILD)/7_route_guides.odb,)

$(BUILD)/8_route.odb: $(STAMPS)/route.hash
	$(call timed,route,$(LAYOUT) flow/route.tcl)
	$(call matched,route)
	@$(ROUTE_RECORD) $(BUILD)/logs/route.log | tee $(BUILD)/reports/route_record.rpt
	@head -7 $(BUILD)/reports/route_timing.rpt

# Repair of the routed database on extracted parasitics, as an ECO round
$(STAMPS)/eco.hash: FORCE $(BUILD)/8_route.odb
	$(call stamp,eco,flow/eco.tcl flow/pin_contacts.tcl tools/router.tcl $(OPEN_TCL) $(ROUTE_TCL) $(SDC) $(BUILD)/8_route.odb,)

$(BUILD)/9_eco.odb $(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/eco.hash
	$(call timed,eco,$(LAYOUT) flow/eco.tcl)
	$(call matched,eco)
	@$(ROUTE_RECORD) $(BUILD)/logs/eco.log | tee $(BUILD)/reports/eco_route_record.rpt
	@head -8 $(BUILD)/reports/eco_timing.rpt

# =============================================================================
# GDS and picture
# =============================================================================

SKY130_LYT      := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
SKY130_CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS        := $(SRAM_KIT)/gds/$(SRAM).gds
PYTHON_EXE      ?= python3

gds: $(BUILD)/final.gds $(BUILD)/final.png

$(STAMPS)/gds.hash: FORCE $(BUILD)/final.def
	$(call stamp,gds,flow/gds.py $(BUILD)/final.def $(SKY130_LYT) $(SKY130_CELL_GDS) $(SRAM_GDS) $(SRAM_LEF),)

$(BUILD)/final.gds: $(STAMPS)/gds.hash
	$(call timed,gds,$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --lyt $(SKY130_LYT) \
	    --lef $(SKY130_TECH_LEF) $(SKY130_CELL_LEF) $(SRAM_LEF) \
	    --gds $(SKY130_CELL_GDS) $(SRAM_GDS) --out $@)

placed-picture: $(BUILD)/placed.png

# Drawn at 1 um a pixel, since the viewer leaves out cells narrower than a
# pixel, and then scaled down to a small picture
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	$(call timed,placed_picture,env QT_QPA_PLATFORM=offscreen PICTURE_TECH_LEF=$(SKY130_TECH_LEF) \
	    PICTURE_CELL_LEF=$(SKY130_CELL_LEF) PICTURE_SRAM_LEF=$(SRAM_LEF) PICTURE_DEF=$(BUILD)/placed.def \
	    PICTURE_RESOLUTION=1 PICTURE_FILE=$(BUILD)/placed_full.png openroad -no_init -exit flow/picture.tcl)
	convert $(BUILD)/placed_full.png -resize 900x -colors 64 $@

# The small picture of the block that the README shows
layout-picture: doc/layout.png

doc/layout.png: $(BUILD)/final.png
	convert $< -resize 600x -colors 64 $@

$(STAMPS)/picture.hash: FORCE $(BUILD)/final.def
	$(call stamp,picture,flow/picture.tcl $(BUILD)/final.def $(SRAM_LEF),)

$(BUILD)/final.png: $(STAMPS)/picture.hash
	$(call timed,picture,env QT_QPA_PLATFORM=offscreen PICTURE_TECH_LEF=$(SKY130_TECH_LEF) \
	    PICTURE_CELL_LEF=$(SKY130_CELL_LEF) PICTURE_SRAM_LEF=$(SRAM_LEF) PICTURE_DEF=$(BUILD)/final.def \
	    PICTURE_RESOLUTION=2 PICTURE_FILE=$@ openroad -no_init -exit flow/picture.tcl)

# =============================================================================
# Hand-off views
# =============================================================================

.PHONY: check-handoff-sdc check-handoff-sdc-bad check-scan-views check-scan-views-bad

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
CORNERS      := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES        := func shift
VIEWS        := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
SDC_HELPER   := /opt/signoff/sdc.tcl
SCAN_CHAINS  ?= $(BUILD)/scan_chains.tsv

HANDOFF_SPEF := $(foreach corner,$(CORNERS),$(HANDOFF)/yucamane_irc_$(corner).spef)
HANDOFF_LIB  := $(foreach view,$(VIEWS),$(HANDOFF)/yucamane_irc_$(view).lib)
HANDOFF_SDC  := $(foreach view,$(VIEWS),$(HANDOFF)/yucamane_irc_$(view).sdc)
HANDOFF_SCAN := $(HANDOFF)/yucamane_irc_scan.stil $(HANDOFF)/yucamane_irc_scan.tsv
REFERENCES   := $(foreach view,$(VIEWS),$(HANDOFF_WORK)/$(view).references)
VIEW_SDC     := $(foreach view,$(VIEWS),$(HANDOFF_WORK)/$(view).views.sdc)
WRITTEN_SDC  := $(foreach view,$(VIEWS),$(HANDOFF_WORK)/$(view).handoff.sdc)

# $(call view_mode,VIEW) and $(call view_corner,VIEW) of a view such as
# func_ss_100C_1v60
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

# Sessions of the open tools that sign-off runs, one thread each
OPENROAD := openroad -no_splash -no_init -threads 1 -exit

views: $(HANDOFF)/yucamane_irc.gds $(HANDOFF)/yucamane_irc.lef $(HANDOFF)/yucamane_irc.v \
       $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC) $(HANDOFF_SCAN)

# Parasitics of each corner, for both modes
$(STAMPS)/handoff_spef.hash: FORCE $(BUILD)/final.def $(SRAM_LEF)
	$(call stamp,handoff_spef,flow/extract.tcl flow/extraction.tcl flow/settings.tcl flow/settings_route.tcl \
	    $(BUILD)/final.def $(SRAM_LEF),)

$(HANDOFF_SPEF): $(HANDOFF)/yucamane_irc_%.spef: $(STAMPS)/handoff_spef.hash
	@mkdir -p $(HANDOFF)
	$(call timed,extract_$*,env EXTRACT_DEF=$(BUILD)/final.def EXTRACT_CORNER=$* EXTRACT_SPEF=$@ \
	    $(OPENROAD) flow/extract.tcl)

# The project's constraints on the final netlist, one corner a session as in
# sign-off, give the reference pins of the port budgets and the constraints
# as written that the hand-off SDC must match. The sign-off helper runs in
# the open timer, because the layout tool's delays chose another pix_clk pin.
$(STAMPS)/handoff_sdc.hash: FORCE $(BUILD)/final.v $(HANDOFF_SPEF) $(SRAM_LIB)
	$(call stamp,handoff_sdc,flow/written_sdc.tcl flow/settings.tcl flow/settings_route.tcl $(SDC) $(SDC_HELPER) \
	    $(BUILD)/final.v $(HANDOFF_SPEF) $(SRAM_LEF) $(SRAM_LIB),)

$(REFERENCES): $(HANDOFF_WORK)/%.references: $(STAMPS)/handoff_sdc.hash
	@mkdir -p $(HANDOFF_WORK)
	$(call timed,references_$*,env FLOW_NETLIST=$(BUILD)/final.v VIEW_CORNER=$(call view_corner,$*) \
	    SIGNOFF_MODE=$(call view_mode,$*) REFERENCE_PINS=$@ WRITTEN_SDC=$(HANDOFF_WORK)/$*.project.sdc \
	    $(OPENROAD) flow/written_sdc.tcl)
	$(call matched,references_$*)

$(STAMPS)/handoff_generator.hash: FORCE
	$(call stamp,handoff_generator,flow/handoff_sdc.py $(SDC),)

$(HANDOFF_SDC): $(HANDOFF)/yucamane_irc_%.sdc: $(HANDOFF_WORK)/%.references $(STAMPS)/handoff_generator.hash
	python3 flow/handoff_sdc.py --sdc $(SDC) --mode $(call view_mode,$*) --corner $(call view_corner,$*) \
	    --references $< --out $@

$(VIEW_SDC): $(HANDOFF_WORK)/%.views.sdc: $(HANDOFF_WORK)/%.references $(STAMPS)/handoff_generator.hash
	python3 flow/handoff_sdc.py --sdc $(SDC) --mode $(call view_mode,$*) --corner $(call view_corner,$*) \
	    --references $< --out $@ --no-drivers

# Timing models, each view in a session of its own
$(STAMPS)/handoff_views.hash: FORCE $(BUILD)/9_eco.odb $(SRAM_LEF) $(SRAM_LIB)
	$(call stamp,handoff_views,flow/views.tcl $(ROUTE_TCL) $(BUILD)/9_eco.odb $(SRAM_LEF) $(SRAM_LIB),)

$(HANDOFF_LIB): $(HANDOFF)/yucamane_irc_%.lib: $(HANDOFF_WORK)/%.views.sdc $(STAMPS)/handoff_views.hash
	$(call timed,views_$*,env VIEW_CORNER=$(call view_corner,$*) VIEW_MODE=$(call view_mode,$*) VIEW_SDC=$< \
	    $(LAYOUT) flow/views.tcl)
	$(call matched,views_$*)

# Scan chains traced in the final netlist, which must match the stitch record
$(STAMPS)/handoff_scan.hash: FORCE $(BUILD)/final.v $(SCAN_CHAINS) $(SRAM_LEF)
	$(call stamp,handoff_scan,flow/scan_views.py $(BUILD)/final.v $(SCAN_CHAINS) $(SKY130_CELL_LEF) $(SRAM_LEF),)

SCAN_VIEWS = python3 flow/scan_views.py --lef $(SKY130_CELL_LEF) $(SRAM_LEF)

$(HANDOFF_SCAN) &: $(STAMPS)/handoff_scan.hash
	@mkdir -p $(HANDOFF)
	$(SCAN_VIEWS) --netlist $(BUILD)/final.v --chains $(SCAN_CHAINS) \
	    --stil $(HANDOFF)/yucamane_irc_scan.stil --tsv $(HANDOFF)/yucamane_irc_scan.tsv

$(STAMPS)/abstract.hash: FORCE $(BUILD)/9_eco.odb $(SRAM_LEF)
	$(call stamp,abstract,flow/abstract.tcl $(LAYOUT_TCL) $(BUILD)/9_eco.odb $(SRAM_LEF),)

$(HANDOFF)/yucamane_irc.lef: $(STAMPS)/abstract.hash
	@mkdir -p $(HANDOFF)
	$(call timed,abstract,$(LAYOUT) flow/abstract.tcl)

$(HANDOFF)/yucamane_irc.gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/yucamane_irc.v: $(BUILD)/final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

# =============================================================================
# Hand-off checks
# =============================================================================

# Each hand-off SDC read alone in a fresh session must be written out the
# same as the project's constraints with the sign-off helper.
$(WRITTEN_SDC): $(HANDOFF_WORK)/%.handoff.sdc: $(HANDOFF)/yucamane_irc_%.sdc
	$(call timed,handoff_sdc_$*,env FLOW_NETLIST=$(BUILD)/final.v FLOW_SDC=$< VIEW_CORNER=$(call view_corner,$*) \
	    WRITTEN_SDC=$@ $(OPENROAD) flow/written_sdc.tcl)
	$(call matched,handoff_sdc_$*)

check-handoff-sdc: $(WRITTEN_SDC) $(REFERENCES)
	python3 flow/check_handoff_sdc.py \
	    $(foreach view,$(VIEWS),--compare $(view) $(HANDOFF_WORK)/$(view).project.sdc $(HANDOFF_WORK)/$(view).handoff.sdc)

# The bad case is the func view at ss with the video output budget raised
# and the video inputs timed from reg_clk, and both must be reported.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

check-handoff-sdc-bad: $(HANDOFF)/yucamane_irc_func_ss_100C_1v60.sdc $(HANDOFF_WORK)/func_ss_100C_1v60.references
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@cp $< $(HANDOFF_BAD)/yucamane_irc_func_ss_100C_1v60.sdc
	@patch -s $(HANDOFF_BAD)/yucamane_irc_func_ss_100C_1v60.sdc < tests/cases/handoff_sdc_bad.patch
	$(call timed,handoff_sdc_bad,env FLOW_NETLIST=$(BUILD)/final.v FLOW_SDC=$(HANDOFF_BAD)/yucamane_irc_func_ss_100C_1v60.sdc \
	    VIEW_CORNER=ss_100C_1v60 WRITTEN_SDC=$(HANDOFF_BAD)/func_ss_100C_1v60.handoff.sdc $(OPENROAD) flow/written_sdc.tcl)
	@if python3 flow/check_handoff_sdc.py --differences $(HANDOFF_BAD)/differences.txt \
	     --compare func_ss_100C_1v60 $(HANDOFF_WORK)/func_ss_100C_1v60.project.sdc \
	     $(HANDOFF_BAD)/func_ss_100C_1v60.handoff.sdc > $(HANDOFF_BAD)/check.log 2>&1; then \
	     cat $(HANDOFF_BAD)/check.log; echo "check-handoff-sdc-bad: the bad case passed"; exit 1; fi
	@cat $(HANDOFF_BAD)/check.log
	@for pattern in 'hand-off: set_output_delay 5\.800000 .* -max .*\[get_ports {vout_de}\]' \
	                'hand-off: set_input_delay 5\.100000 -clock \[get_clocks {reg_clk}\] -max .*\[get_ports {vin_de}\]'; do \
	     grep -q -- "$$pattern" $(HANDOFF_BAD)/differences.txt || \
	     { echo "check-handoff-sdc-bad: no difference matches '$$pattern'"; exit 1; }; done
	@echo "check-handoff-sdc-bad: both faults of the bad case were found"

# Traced again on every sign-off, without writing the views
check-scan-views: $(BUILD)/final.v $(SCAN_CHAINS) $(SRAM_LEF)
	$(SCAN_VIEWS) --netlist $(BUILD)/final.v --chains $(SCAN_CHAINS)

# A copy of the final netlist with the scan inputs of two flip-flops of
# chain 4 swapped, the scan enable of one of chain 7 moved to its data
# input, and an inverter ahead of the scan input of one of chain 2 and ahead
# of the scan enable of one of chain 5, and each must be reported.
SCAN_BAD := $(HANDOFF_WORK)/scan_bad

check-scan-views-bad: $(BUILD)/final.v $(SCAN_CHAINS) $(SRAM_LEF)
	@mkdir -p $(SCAN_BAD)
	python3 tests/swap_pins.py --netlist $(BUILD)/final.v --chains $(SCAN_CHAINS) \
	    --edits tests/cases/scan_netlist_bad.tsv --out $(SCAN_BAD)/final.v
	@if $(SCAN_VIEWS) --netlist $(SCAN_BAD)/final.v --chains $(SCAN_CHAINS) > $(SCAN_BAD)/check.log 2>&1; then \
	     cat $(SCAN_BAD)/check.log; echo "check-scan-views-bad: the bad case passed"; exit 1; fi
	@cat $(SCAN_BAD)/check.log
	@for pattern in '^FAIL order: chain 4 .* at position 100,' '^FAIL scan_en: ' \
	               '^FAIL inverted: chain 2 after 50 flip-flops ' \
	               '^FAIL scan_en: .* behind an odd number of inverters'; do \
	     grep -q -- "$$pattern" $(SCAN_BAD)/check.log || \
	     { echo "check-scan-views-bad: no failure matches '$$pattern'"; exit 1; }; done
	@echo "check-scan-views-bad: the four faults of the bad case were found"

layout: eco gds views

# =============================================================================
# Checks
# =============================================================================

CHECK_FLOORPLAN = python3 flow/check_floorplan.py --settings flow/settings.tcl \
                  --lef $(SKY130_CELL_LEF) $(SRAM_LEF)

check-floorplan: $(BUILD)/placed.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/placed.def

# The final layout, with the starting utilization of its placed cells, its
# edge registers and its footprint: no shape of its DEF, of its GDS or of its
# abstract outside the die, and supply pins on met5 only
CHECK_FOOTPRINT = $(PYTHON_EXE) flow/check_floorplan.py --settings flow/settings.tcl \
                  --lef $(SKY130_CELL_LEF) $(SRAM_LEF) --footprint --tech-lef $(SKY130_TECH_LEF)

check-floorplan-final: layout $(BUILD)/placed.def
	$(CHECK_FOOTPRINT) --def $(BUILD)/final.def --start $(BUILD)/placed.def --gds $(BUILD)/final.gds \
	    --abstract $(HANDOFF)/yucamane_irc.lef

# The bad case is a copy of the final layout with one cell of the bottom row
# moved onto the die's edge, in its DEF and GDS, and one capture register moved
# away from its macro in the DEF; each fault must be reported.
FLOORPLAN_BAD := $(BUILD)/floorplan_bad

check-floorplan-final-bad: layout $(BUILD)/placed.def
	@mkdir -p $(FLOORPLAN_BAD) $(BUILD)/logs
	$(PYTHON_EXE) tests/floorplan_final_bad.py --def $(BUILD)/final.def --gds $(BUILD)/final.gds \
	    --edits tests/cases/floorplan_final_bad.txt --out $(FLOORPLAN_BAD)
	@if $(CHECK_FOOTPRINT) --def $(FLOORPLAN_BAD)/final.def --start $(BUILD)/placed.def --gds $(FLOORPLAN_BAD)/final.gds \
	     --abstract $(HANDOFF)/yucamane_irc.lef > $(BUILD)/logs/check_floorplan_final_bad.log; then \
	     cat $(BUILD)/logs/check_floorplan_final_bad.log; echo "check-floorplan-final-bad: the bad case passed"; \
	     exit 1; fi
	@for found in 'cell shapes of the DEF leave the die' 'instances of the GDS draw past the die' \
	              'registers: .* stands .* from u_grid_3.u_macro/dout0'; do \
	     grep -q "^FAIL .*$$found" $(BUILD)/logs/check_floorplan_final_bad.log || \
	     { cat $(BUILD)/logs/check_floorplan_final_bad.log; \
	       echo "check-floorplan-final-bad: no failure '$$found'"; exit 1; }; done
	@echo "check-floorplan-final-bad: the cell on the edge and the far capture register are reported"

# The pin-contact stage must stop on a contact whose point no met1 wire of
# its net reaches (tests/pin_contacts_bad.tcl).
pin-contacts-bad: $(BUILD)/9_eco.odb
	@mkdir -p $(BUILD)/logs
	@if $(LAYOUT) tests/pin_contacts_bad.tcl > $(BUILD)/logs/pin_contacts_bad.log 2>&1; then \
	     tail -5 $(BUILD)/logs/pin_contacts_bad.log; echo "pin-contacts-bad: the stage took the contact"; exit 1; fi
	@grep -q 'pin contacts: no met1 wire of the net reaches the contact' $(BUILD)/logs/pin_contacts_bad.log || \
	     { tail -5 $(BUILD)/logs/pin_contacts_bad.log; echo "pin-contacts-bad: no stop on the contact"; exit 1; }
	@echo "pin-contacts-bad: the stage stops on a contact that no met1 wire reaches"

# The bad case holds one fault of each kind, and each must be reported.
check-floorplan-bad: $(SRAM_LEF)
	@mkdir -p $(BUILD)/logs
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def > $(BUILD)/logs/check_floorplan_bad.log; then \
	     cat $(BUILD)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	@for kind in utilization keep-out pins macros channels scan layers; do \
	     grep -q "^FAIL $$kind:" $(BUILD)/logs/check_floorplan_bad.log || \
	     { cat $(BUILD)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: no $$kind failure"; exit 1; }; done
	@echo "check-floorplan-bad: every fault of the bad case was found"

# Fails where any layer overflows, or where the router's summary can't be read
check-route: $(BUILD)/4_route_global.odb
	@overflow=$$($(ROUTE_OVERFLOW) $(BUILD)/reports/route_global.rpt); \
	 if [ -z "$$overflow" ]; then echo "check-route: no overflow figure in $(BUILD)/reports/route_global.rpt"; exit 1; fi; \
	 if [ "$$overflow" -ne 0 ]; then echo "check-route: $$overflow tracks overflow"; exit 1; fi; \
	 echo "check-route: no overflow"

equivalence: $(BUILD)/placed.v
	$(call timed,equivalence,$(EQUIV) $(BUILD)/equivalence $(BUILD)/placed.v $(BUILD)/synth/stages $(PRED_POINTS) \
	    $(SKY130_SLOW_LIB) $(SRAM_LIB) -- $(RTL_SKY130))

# The same proof on the final routed netlist, with its clock trees, repair
# buffers, lockup latches and ECO cells
equivalence-final: $(BUILD)/final.v
	$(call timed,equivalence-final,$(EQUIV) $(BUILD)/equivalence_final $(BUILD)/final.v $(BUILD)/synth/stages \
	    $(PRED_POINTS) $(SKY130_SLOW_LIB) $(SRAM_LIB) -- $(RTL_SKY130))

# Its bad case: the final netlist with its first nand2_1 made a nor2_1, which
# the proof must not pass
equivalence-final-bad: $(BUILD)/final.v
	@mkdir -p $(BUILD)/equivalence_bad_input
	sed -e '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $< > $(BUILD)/equivalence_bad_input/final.v
	@if cmp -s $< $(BUILD)/equivalence_bad_input/final.v; then echo "equivalence-final-bad: FAIL, no nand2_1 to change"; exit 1; fi
	@if $(EQUIV) $(BUILD)/equivalence_bad $(BUILD)/equivalence_bad_input/final.v $(BUILD)/synth/stages \
	     $(PRED_POINTS) $(SKY130_SLOW_LIB) $(SRAM_LIB) -- $(RTL_SKY130) > $(BUILD)/logs/equivalence_final_bad.log 2>&1; then \
	     echo "equivalence-final-bad: FAIL, the changed netlist was proved equal to the RTL"; exit 1; \
	 elif [ "$$(cat $(BUILD)/equivalence_bad/verdict 2>/dev/null)" = DIFFERENT ]; then \
	     echo "equivalence-final-bad: PASS, the proof found the changed netlist different from the RTL"; \
	 else echo "equivalence-final-bad: FAIL, no verdict of a difference (see $(BUILD)/logs/equivalence_final_bad.log)"; exit 1; fi

early: $(BUILD)/placed.def
	signoff run signoff/yucamane_irc.toml --early $(BUILD)/placed.def --out build/signoff/early

clean-flow:
	rm -rf $(BUILD)

# =============================================================================
# Tests
# =============================================================================

.PHONY: model-test bench early-ihp ci sim slots slots-bad gate-stuck entry-alias short-blank-bad mutant-equivalent mutant-equivalent-bad

# One run of the testbench by hand (TEST=NAME, SEED=N). The kit's SRAM model
# prints every access, so the run takes a quiet copy from the build folder.
TEST ?= workload
SEED ?= 1
SRAM_MODEL_QUIET := $(BUILD)/models/$(SRAM).v

$(SRAM_MODEL_QUIET): $(SRAM_KIT)/verilog/$(SRAM).v
	@mkdir -p $(dir $@)
	sed -e 's/VERBOSE *= *1/VERBOSE = 0/' $< > $@

sim: $(SRAM_MODEL_QUIET)
	@mkdir -p $(BUILD)/sim
	sed -e 's|.*sky130_sram_macros/verilog/.*|$(SRAM_MODEL_QUIET)|' tb/files.f > $(BUILD)/sim/files.f
	$(SIM) -f $(BUILD)/sim/files.f --top yucamane_irc_tb --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=12.755

model-test:
	python3 -m pytest -q model

# Every run of the testbench with the schedule check bound into the RTL, to
# build/verify/schedule. The design's own bench may not reach inside the
# block, so the check has a source list of its own and no netlist run.
SCHEDULE       ?= $(BUILD)/verify/schedule
SCHEDULE_RUNS  := workload:1 resets:3 vblank_min:4 windows:5 geometry:6 tables:8 regs:9 short_blank:10
SCHEDULE_LIMIT ?= 300

# $(call schedule_runs,FOLDER,LIST,RUNS) runs each NAME:SEED of RUNS from the
# source list LIST into FOLDER/NAME, as run_bench leaves a run
define schedule_runs
	@for run in $(3); do \
	     name=$${run%%:*}; seed=$${run##*:}; folder=$(1)/$$name; \
	     mkdir -p $$folder; rm -f $$folder/status $$folder/sim.log; \
	     start=$$(date +%s); status=0; \
	     timeout $(SCHEDULE_LIMIT) $(SIM) -f $(2) --top yucamane_irc_tb --seed $$seed \
	         +test=$$name +seed=$$seed +period_ns=12.755 > $$folder/sim.log 2>&1 || status=$$?; \
	     echo "$$status $$(( $$(date +%s) - start ))" > $$folder/status; \
	 done
endef

$(SCHEDULE)/files.f: tb/files.f tb/irc_schedule_check.sv $(SRAM_MODEL_QUIET)
	@mkdir -p $(dir $@)
	sed -e 's|.*sky130_sram_macros/verilog/.*|$(SRAM_MODEL_QUIET)|' tb/files.f > $@
	echo tb/irc_schedule_check.sv >> $@

slots: $(SCHEDULE)/files.f
	$(call schedule_runs,$(SCHEDULE)/rtl,$(SCHEDULE)/files.f,$(SCHEDULE_RUNS))
	@bash tests/verdict.sh slots BENCH --require '^SLOTS checking' \
	    $(foreach run,$(SCHEDULE_RUNS),$(SCHEDULE)/rtl/$(firstword $(subst :, ,$(run))))

# A copy of the RTL whose u_acc_a_lo select is held high, as in the mutant
# that survives the bench alone
slots-bad: $(SCHEDULE)/files.f
	@rm -rf $(SCHEDULE)/bad
	@mkdir -p $(SCHEDULE)/bad
	@cp -r rtl $(SCHEDULE)/bad/
	@patch -p1 -s -d $(SCHEDULE)/bad < tests/cases/select_stuck.patch
	@sed -e 's|^rtl/|$(SCHEDULE)/bad/rtl/|' $(SCHEDULE)/files.f > $(SCHEDULE)/bad/files.f
	$(call schedule_runs,$(SCHEDULE)/bad,$(SCHEDULE)/bad/files.f,workload:1)
	@bash tests/verdict.sh slots-bad BENCH $(SCHEDULE)/bad/workload \
	    --expect 'SLOT ERROR: u_acc_a_lo select 1 in slot 1' \
	    --expect 'SLOT ERROR: u_acc_a_lo select 1 with the pixel side in reset'

# A copy of the RTL in which a write to gain color 0's entry 1 also loads
# entry 33, which the design's own bench must fail in its regs run, by the
# downward fill of the table complements
entry-alias: $(SRAM_MODEL_QUIET)
	@folder=$(BUILD)/verify/entry_alias; rm -rf $$folder; mkdir -p $$folder/regs; \
	 cp -r rtl $$folder/; patch -p1 -s -d $$folder < tests/cases/gain_entry_alias.patch; \
	 sed -e 's|.*sky130_sram_macros/verilog/.*|$(SRAM_MODEL_QUIET)|' -e "s|^rtl/|$$folder/rtl/|" tb/files.f > $$folder/files.f; \
	 start=$$(date +%s); status=0; \
	 timeout $(SCHEDULE_LIMIT) $(SIM) -f $$folder/files.f --top yucamane_irc_tb --seed 9 +test=regs +seed=9 \
	     +period_ns=12.755 > $$folder/regs/sim.log 2>&1 || status=$$?; \
	 echo "$$status $$(( $$(date +%s) - start ))" > $$folder/regs/status
	@bash tests/verdict.sh entry-alias BENCH $(BUILD)/verify/entry_alias/regs \
	    --expect 'ERROR at .*: register 0221 reads'

# A copy of the RTL with the compensator as it was before the mend of lines
# that start within a few clocks of the line before, which the design's own
# bench must fail in its short_blank run
short-blank-bad: $(SRAM_MODEL_QUIET)
	@folder=$(BUILD)/verify/short_blank_bad; rm -rf $$folder; mkdir -p $$folder/short_blank; \
	 cp -r rtl $$folder/; patch -p1 -s -d $$folder < tests/cases/short_blank_unmended.patch; \
	 sed -e 's|.*sky130_sram_macros/verilog/.*|$(SRAM_MODEL_QUIET)|' -e "s|^rtl/|$$folder/rtl/|" tb/files.f > $$folder/files.f; \
	 start=$$(date +%s); status=0; \
	 timeout $(SCHEDULE_LIMIT) $(SIM) -f $$folder/files.f --top yucamane_irc_tb --seed 10 +test=short_blank +seed=10 \
	     +period_ns=12.755 > $$folder/short_blank/sim.log 2>&1 || status=$$?; \
	 echo "$$status $$(( $$(date +%s) - start ))" > $$folder/short_blank/status
	@bash tests/verdict.sh short-blank-bad BENCH $(BUILD)/verify/short_blank_bad/short_blank \
	    --expect 'ERROR at .*: pair of frame 2: vout_data'

# The relaxation mutant that the sign-off command's draw of release 1.2
# numbers 7 (bit 4 of the coupling product held at 1) changes no register
# and no output of its unit, proved on the RTL; the bad case holds bit 9,
# which reaches the correction, and must not be proved
mutant-equivalent:
	bash tests/mutant_equivalent.sh tests/cases/relax_bit4_stuck1.patch $(BUILD)/verify/mutant_equivalent/good

mutant-equivalent-bad:
	@if bash tests/mutant_equivalent.sh tests/cases/relax_bit9_stuck1.patch $(BUILD)/verify/mutant_equivalent/bad; then \
	     echo "mutant-equivalent-bad: FAIL, a change that reaches the correction was proved equivalent"; exit 1; \
	 else echo "mutant-equivalent-bad: PASS, the change that reaches the correction is not proved"; fi

# Copies of the RTL with the gate enables of the gain or predictor colors held
# at 0 or at 1, each of which the design's own bench must fail in its tables
# run. Held at 1, a color loads the addressed entry in every clock.
GATE_STUCK_CASES := gain_gate_stuck0 gain_gate_stuck1 point_gate_stuck0 point_gate_stuck1

gate-stuck: $(SRAM_MODEL_QUIET)
	@for case in $(GATE_STUCK_CASES); do \
	     folder=$(BUILD)/verify/gate_stuck/$$case; rm -rf $$folder; mkdir -p $$folder/tables; \
	     cp -r rtl $$folder/; patch -p1 -s -d $$folder < tests/cases/$$case.patch; \
	     sed -e 's|.*sky130_sram_macros/verilog/.*|$(SRAM_MODEL_QUIET)|' -e "s|^rtl/|$$folder/rtl/|" tb/files.f > $$folder/files.f; \
	     ( start=$$(date +%s); status=0; \
	       timeout $(SCHEDULE_LIMIT) $(SIM) -f $$folder/files.f --top yucamane_irc_tb --seed 8 +test=tables +seed=8 \
	           +period_ns=12.755 > $$folder/tables/sim.log 2>&1 || status=$$?; \
	       echo "$$status $$(( $$(date +%s) - start ))" > $$folder/tables/status ) & \
	 done; wait
	@bash tests/verdict.sh gain-gate-stuck0 BENCH $(BUILD)/verify/gate_stuck/gain_gate_stuck0/tables \
	    --expect 'ERROR at .*: pair of frame 1: vout_data'
	@bash tests/verdict.sh point-gate-stuck0 BENCH $(BUILD)/verify/gate_stuck/point_gate_stuck0/tables \
	    --expect 'ERROR at .*: no predictor point reads back'
	@bash tests/verdict.sh gain-gate-stuck1 BENCH $(BUILD)/verify/gate_stuck/gain_gate_stuck1/tables \
	    --expect 'ERROR at .*: pair of frame 1: vout_data'
	@bash tests/verdict.sh point-gate-stuck1 BENCH $(BUILD)/verify/gate_stuck/point_gate_stuck1/tables \
	    --expect 'ERROR at .*: u_acc_a_lo word 0 reads'

bench:
	signoff run signoff/yucamane_irc.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The IHP reference is never placed, so its early sign-off reads the
# synthesized netlist
early-ihp: $(NETLIST_IHP)
	signoff run signoff/yucamane_irc_ihp.toml --early $(NETLIST_IHP) --out build/signoff/ihp_early

# Every landing: model, bench and mutants, the flow through placement with
# its checks and the global route's overflow, equivalence of the placed
# netlist, and the early sign-off of both kits.
ci: model-test bench place check-floorplan check-floorplan-bad route-global equivalence early synth-ihp \
    early-ihp xsim xsim-bad slots slots-bad gate-stuck table-reset table-reset-bad \
    entry-alias short-blank-bad mutant-equivalent mutant-equivalent-bad

# Sign-off from the sources: the layout to GDS and its views, the project's
# own checks on them, the sign-off command's release run, the IHP reference
# netlist, and the slot-schedule check on the RTL
.PHONY: signoff
signoff: layout check-floorplan check-floorplan-bad check-floorplan-final check-floorplan-final-bad \
         scan-sim scan-sim-bad scan-capture scan-capture-bad xsim xsim-bad xsim-final xsim-final-bad \
         check-handoff-sdc check-handoff-sdc-bad \
         check-scan-views check-scan-views-bad pin-contacts-bad slots slots-bad gate-stuck table-reset \
         table-reset-bad entry-alias short-blank-bad mutant-equivalent mutant-equivalent-bad equivalence-final equivalence-final-bad synth-ihp
	signoff run signoff/yucamane_irc.toml --release --out build/signoff/release
	signoff run signoff/yucamane_irc_ihp.toml --only lock,design,bench,gatesim,size --out build/signoff/ihp

# =============================================================================
# Scan shift and four-state simulations
# =============================================================================

.PHONY: scan-sim scan-sim-bad scan-capture scan-capture-bad xsim xsim-bad xsim-final xsim-final-bad table-reset table-reset-bad

VERIFY        ?= $(BUILD)/verify
SCAN_DATABASE ?= $(BUILD)/9_eco.odb
SIM_LIMIT     ?= 300

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# $(call run_bench,FOLDER,TOP,SOURCES) runs a bench into FOLDER/sim.log and
# leaves its exit status and seconds in FOLDER/status, 124 on a time-out
define run_bench
	@mkdir -p $(1)
	@rm -f $(1)/status $(1)/sim.log
	@printf '%s\n' $(3) > $(1)/sources.f
	@start=$$(date +%s); status=0; \
	 timeout $(SIM_LIMIT) $(call sim_run,$(2),$(1)/sources.f) > $(1)/sim.log 2>&1 || status=$$?; \
	 echo "$$status $$(( $$(date +%s) - start ))" > $(1)/status
endef

# Stitched netlist and chain probes
$(VERIFY)/scan/stitched.v: $(SCAN_DATABASE) tests/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(LAYOUT) tests/write_netlist.tcl > $(VERIFY)/scan/write_netlist.log 2>&1

$(VERIFY)/scan/good/scan_chains.svh: $(SCAN_CHAINS) tests/scan_chains.py
	@mkdir -p $(dir $@)
	python3 tests/scan_chains.py --chains $< --out $@

$(VERIFY)/scan/bad/scan_chains.svh: $(SCAN_CHAINS) tests/scan_chains.py tests/cases/scan_chains_bad.tsv
	@mkdir -p $(dir $@)
	python3 tests/scan_chains.py --chains $< --edits tests/cases/scan_chains_bad.tsv --out $@

SCAN_SOURCES = $(CELL_MODELS) $(SRAM_MODEL_QUIET) $(VERIFY)/scan/stitched.v tests/scan_shift_tb.sv

scan-sim: $(VERIFY)/scan/stitched.v $(VERIFY)/scan/good/scan_chains.svh $(SRAM_MODEL_QUIET)
	$(call run_bench,$(VERIFY)/scan/good,scan_shift_tb,+incdir+$(VERIFY)/scan/good $(SCAN_SOURCES))
	@bash tests/verdict.sh scan-sim SCAN $(VERIFY)/scan/good

# One capture clock after a shifted-in write command: the addressed gain
# entry takes the data and every other table entry holds. The bad netlist
# has that color's gate enable tied low.
CAPTURE_SOURCES = $(CELL_MODELS) $(SRAM_MODEL_QUIET) tests/scan_capture_tb.sv

scan-capture: $(VERIFY)/scan/stitched.v $(VERIFY)/scan/good/scan_chains.svh $(SRAM_MODEL_QUIET)
	$(call run_bench,$(VERIFY)/scan/capture,scan_capture_tb,+incdir+$(VERIFY)/scan/good \
	    $(VERIFY)/scan/stitched.v $(CAPTURE_SOURCES))
	@bash tests/verdict.sh scan-capture CAPTURE $(VERIFY)/scan/capture

scan-capture-bad: $(VERIFY)/scan/stitched.v $(VERIFY)/scan/good/scan_chains.svh $(SRAM_MODEL_QUIET)
	@mkdir -p $(VERIFY)/scan/capture_bad
	perl -0pe 's/(\\u_compensator\.gain_color\[1\]\.u_gate\.u_cell\s*\([^;]*?\.GATE\()[^)]*\)/$${1}1\x27b0)/s' \
	    $(VERIFY)/scan/stitched.v > $(VERIFY)/scan/capture_bad/stitched.v
	@! cmp -s $(VERIFY)/scan/stitched.v $(VERIFY)/scan/capture_bad/stitched.v || \
	     { echo "scan-capture-bad: the gate enable was not found in the netlist"; exit 1; }
	$(call run_bench,$(VERIFY)/scan/capture_bad,scan_capture_tb,+incdir+$(VERIFY)/scan/good \
	    $(VERIFY)/scan/capture_bad/stitched.v $(CAPTURE_SOURCES))
	@bash tests/verdict.sh scan-capture-bad CAPTURE $(VERIFY)/scan/capture_bad \
	    --expect 'CAPTURE ERROR table: u_compensator.gain_color.1..entries.4[45][0-9]'

# The bad description has two flip-flops of chain 6 swapped and one of
# chain 1 dropped, and each must be reported.
scan-sim-bad: $(VERIFY)/scan/stitched.v $(VERIFY)/scan/bad/scan_chains.svh $(SRAM_MODEL_QUIET)
	$(call run_bench,$(VERIFY)/scan/bad,scan_shift_tb,+incdir+$(VERIFY)/scan/bad $(SCAN_SOURCES))
	@bash tests/verdict.sh scan-sim-bad SCAN $(VERIFY)/scan/bad \
	    --expect 'SCAN ERROR flop: chain 6 position 400 ' --expect 'SCAN ERROR length: chain 1 '

# The RTL, then the synthesized netlist
XSIM_NETLIST ?= $(NETLIST)
XSIM_MODELS   = $(CELL_MODELS) $(SRAM_MODEL_QUIET)

xsim: $(SRAM_MODEL_QUIET) $(XSIM_NETLIST)
	$(call run_bench,$(VERIFY)/xsim/rtl,xsim_tb,$(RTL_SKY130) $(XSIM_MODELS) tests/xsim_tb.sv)
	$(call run_bench,$(VERIFY)/xsim/netlist,xsim_tb,$(XSIM_MODELS) $(XSIM_NETLIST) tests/xsim_tb.sv)
	@bash tests/verdict.sh xsim XSIM $(VERIFY)/xsim/rtl $(VERIFY)/xsim/netlist

# A copy of the RTL without the resets of the register port's request level
# and of the pixel side's VS flag
XSIM_BAD_RTL = $(patsubst rtl/%,$(VERIFY)/xsim/bad/rtl/%,$(RTL_SKY130))

xsim-bad: $(SRAM_MODEL_QUIET)
	@rm -rf $(VERIFY)/xsim/bad
	@mkdir -p $(VERIFY)/xsim/bad
	@cp -r rtl $(VERIFY)/xsim/bad/
	@patch -p1 -s -d $(VERIFY)/xsim/bad < tests/cases/xsim_no_reset.patch
	$(call run_bench,$(VERIFY)/xsim/bad,xsim_tb,$(XSIM_BAD_RTL) $(XSIM_MODELS) tests/xsim_tb.sv)
	@bash tests/verdict.sh xsim-bad XSIM $(VERIFY)/xsim/bad \
	    --expect 'XSIM ERROR: reg_ack is [xXzZ]' --expect 'XSIM ERROR: vout_hs is [xXzZ]'

# Table writes in the first cycles after a reset of either domain alone, on
# the RTL and the synthesized netlist, and on two patched copies of the RTL:
# the gain colors' gate enables held at 0, and gain color 0's entry 33 also
# loaded by writes to entry 1, as a mutant that the design's own bench passes
table-reset: $(SRAM_MODEL_QUIET) $(XSIM_NETLIST)
	$(call run_bench,$(VERIFY)/table_reset/rtl,table_reset_tb,$(RTL_SKY130) $(XSIM_MODELS) tests/table_reset_tb.sv)
	$(call run_bench,$(VERIFY)/table_reset/netlist,table_reset_tb,$(XSIM_MODELS) $(XSIM_NETLIST) tests/table_reset_tb.sv)
	@bash tests/verdict.sh table-reset TABLE_RESET $(VERIFY)/table_reset/rtl $(VERIFY)/table_reset/netlist

TABLE_RESET_BAD = gain_gate_stuck0 gain_entry_alias

table-reset-bad: $(SRAM_MODEL_QUIET)
	@for case in $(TABLE_RESET_BAD); do \
	     rm -rf $(VERIFY)/table_reset/$$case; mkdir -p $(VERIFY)/table_reset/$$case; \
	     cp -r rtl $(VERIFY)/table_reset/$$case/; \
	     patch -p1 -s -d $(VERIFY)/table_reset/$$case < tests/cases/$$case.patch; \
	 done
	$(call run_bench,$(VERIFY)/table_reset/gain_gate_stuck0,table_reset_tb,\
	    $(patsubst rtl/%,$(VERIFY)/table_reset/gain_gate_stuck0/rtl/%,$(RTL_SKY130)) $(XSIM_MODELS) tests/table_reset_tb.sv)
	$(call run_bench,$(VERIFY)/table_reset/gain_entry_alias,table_reset_tb,\
	    $(patsubst rtl/%,$(VERIFY)/table_reset/gain_entry_alias/rtl/%,$(RTL_SKY130)) $(XSIM_MODELS) tests/table_reset_tb.sv)
	@bash tests/verdict.sh table-reset-bad TABLE_RESET $(VERIFY)/table_reset/gain_gate_stuck0 \
	    --expect 'gain color 0 entry 0 reads 00000800'
	@bash tests/verdict.sh table-reset-bad TABLE_RESET $(VERIFY)/table_reset/gain_entry_alias \
	    --expect 'after filling downwards: gain color 0 entry 33 reads'

# The final routed netlist. Its scan outputs are left unchecked, because in
# functional mode each carries the last flip-flop of its chain, which holds
# datapath data that is unknown until the datapath has written it.
XSIM_FINAL ?= $(BUILD)/final.v

xsim-final: $(SRAM_MODEL_QUIET) $(XSIM_FINAL)
	$(call run_bench,$(VERIFY)/xsim/final,xsim_tb,$(XSIM_MODELS) $(XSIM_FINAL) tests/xsim_tb.sv +unchecked_scan_out)
	@bash tests/verdict.sh xsim-final XSIM $(VERIFY)/xsim/final

# A copy of the final netlist with the same two registers as the bad RTL
# left unreset
xsim-final-bad: $(SRAM_MODEL_QUIET) $(XSIM_FINAL)
	@mkdir -p $(VERIFY)/xsim/final_bad
	python3 tests/cut_resets.py --netlist $(XSIM_FINAL) --registers tests/cases/xsim_final_no_reset.txt \
	    --out $(VERIFY)/xsim/final_bad/final.v
	$(call run_bench,$(VERIFY)/xsim/final_bad,xsim_tb,$(XSIM_MODELS) $(VERIFY)/xsim/final_bad/final.v \
	    tests/xsim_tb.sv +unchecked_scan_out)
	@bash tests/verdict.sh xsim-final-bad XSIM $(VERIFY)/xsim/final_bad \
	    --expect 'XSIM ERROR: reg_ack is [xXzZ]' --expect 'XSIM ERROR: vout_hs is [xXzZ]'
