# =============================================================================
# Makefile : synthesis, layout to placement and its checks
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

.PHONY: all views synth synth-ihp floorplan power scan place equivalence early \
        check-floorplan check-floorplan-bad clean-flow FORCE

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

views: $(SRAM_LEF) $(SRAM_LIB)

$(STAMPS)/views.hash: FORCE
	$(call stamp,views,flow/sram_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib,)

$(SRAM_LEF) $(SRAM_LIB) &: $(STAMPS)/views.hash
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

# =============================================================================
# Checks
# =============================================================================

CHECK_FLOORPLAN = python3 flow/check_floorplan.py --settings flow/settings.tcl \
                  --lef $(SKY130_CELL_LEF) $(SRAM_LEF)

check-floorplan: $(BUILD)/placed.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/placed.def

# The bad case holds one fault of each kind, and each must be reported.
check-floorplan-bad: $(SRAM_LEF)
	@mkdir -p $(BUILD)/logs
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def > $(BUILD)/logs/check_floorplan_bad.log; then \
	     cat $(BUILD)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	@for kind in utilization keep-out pins macros channels scan layers; do \
	     grep -q "^FAIL $$kind:" $(BUILD)/logs/check_floorplan_bad.log || \
	     { cat $(BUILD)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: no $$kind failure"; exit 1; }; done
	@echo "check-floorplan-bad: every fault of the bad case was found"

equivalence: $(BUILD)/placed.v
	$(call timed,equivalence,$(EQUIV) $(BUILD)/equivalence $(BUILD)/placed.v $(BUILD)/synth/stages $(PRED_POINTS) \
	    $(SKY130_SLOW_LIB) $(SRAM_LIB) -- $(RTL_SKY130))

early: $(BUILD)/placed.def
	signoff run signoff/yucamane_irc.toml --early $(BUILD)/placed.def

clean-flow:
	rm -rf $(BUILD)
