# Potosi-ZRU build

SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
OPENROAD ?= openroad -no_init -no_splash -exit
STA ?= sta -no_init -no_splash -exit
export FLOW_HOME SIGNOFF_HOME PLATFORM_DIR

include tools/tools.mk

# Libraries at the slow and fast corners, in every threshold flavour
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
MACROS := fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS

# Cells that neither synthesis nor repair may use: the smallest sizes crowd
# the pins, clock gates stand only where the RTL places them, and latches,
# falling-edge flops and flops without a scan twin stay out. Synthesis also leaves out the scan flops,
# which come in by the swap after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQNx1* DFFL* SDFL* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDFH*
export DONT_USE

# Sources
PKG := rtl/zru_pkg.sv
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
TILE_RTL := $(PKG) $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(PKG) $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv))

SYNTH_DIR := build/synth
TILE_DIR := build/zru_tile

.PHONY: all synth synth-tile synth-top lanes-trial tile-flow ci-flow equiv-tile \
	check-floorplan early-tile early-top picture clean-tile

all: tile-flow

# Synthesis

# $(1) top, $(2) files, $(3) parameters, $(4) black boxes, $(5) SDC,
# $(6) resets, $(7) macro libraries
define synthesize
	@mkdir -p $(@D)
	@echo "synthesis: $(1) $(3) -> $@"
	SYNTH_TOP=$(1) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_STAGES=$(@D)/stages \
	SYNTH_FILES="$(2)" SYNTH_PARAMETERS="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_SDC=$(5) \
	SYNTH_RESETS="$(6)" SYNTH_LIBS="$(SLOW_LIBS) $(7)" SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(LEAK_PRICE) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	REPORT_NETLIST=$@ REPORT_TOP=$(1) REPORT_LIBS="$(7)" REPORT_MACROS="$(MACROS)" $(STA) scripts/cell_report.tcl \
		| tee $(@D)/reports/summary.txt
endef

synth: synth-tile synth-top
synth-tile: $(SYNTH_DIR)/zru_tile/zru_tile.v
synth-top: $(SYNTH_DIR)/zru/zru.v

$(SYNTH_DIR)/zru_tile/zru_tile.v: $(TILE_RTL) constraints/zru_tile.func.sdc tools/synth.tcl
	$(call synthesize,zru_tile,$(TILE_RTL),,,constraints/zru_tile.func.sdc,rst_n,)

# Trial builds that set LANES
$(SYNTH_DIR)/zru_tile_lanes%/zru_tile.v: $(TILE_RTL) constraints/zru_tile.func.sdc tools/synth.tcl
	$(call synthesize,zru_tile,$(TILE_RTL),LANES=$*,,constraints/zru_tile.func.sdc,rst_n,)

lanes-trial: $(SYNTH_DIR)/zru_tile_lanes3/zru_tile.v $(SYNTH_DIR)/zru_tile/zru_tile.v \
		$(SYNTH_DIR)/zru_tile_lanes5/zru_tile.v
	@grep -H "^cells " $(addsuffix reports/summary.txt,$(dir $^))

# The reset synchronizers assert asynchronously, which takes the one flop
# with a clear. It has no scan twin, so those flops stay off the chains.
$(SYNTH_DIR)/zru/zru.v: SYNTH_DONT_USE := $(filter-out DFFASRHQNx1*,$(SYNTH_DONT_USE))

# The tile is hardened apart, so the top sees it as a black box
$(SYNTH_DIR)/zru/zru.v: $(TOP_RTL) constraints/zru.func.sdc tools/synth.tcl
	$(call synthesize,zru,$(TOP_RTL),,zru_tile,constraints/zru.func.sdc,rst_n ring_rst_n,$(MACRO_LIBS))

# Tile layout, one database and DEF a stage

TILE_NETLIST := $(SYNTH_DIR)/zru_tile/zru_tile.v
TILE_COMMON := flow/platform.tcl flow/tile/settings.tcl constraints/zru_tile.func.sdc

# $(1) stage
define tile_stage
	@mkdir -p $(TILE_DIR)/logs
	@echo "layout: zru_tile $(1)"
	FLOW_RESULTS=$(TILE_DIR) FLOW_NETLIST=$(TILE_NETLIST) FLOW_SDC=constraints/zru_tile.func.sdc \
	FLOW_MACRO_LEFS= FLOW_MACRO_LIBS= \
	$(PNR) -log $(TILE_DIR)/logs/$(1).log flow/tile/$(1).tcl > /dev/null \
		|| { tail -30 $(TILE_DIR)/logs/$(1).log; exit 1; }
endef

tile-flow: $(TILE_DIR)/place.odb

$(TILE_DIR)/floorplan.odb: $(TILE_NETLIST) $(TILE_COMMON) flow/tile/floorplan.tcl
	$(call tile_stage,floorplan)
$(TILE_DIR)/scan.odb: $(TILE_DIR)/floorplan.odb $(TILE_COMMON) flow/tile/scan.tcl flow/scan/swap.tcl
	$(call tile_stage,scan)
$(TILE_DIR)/pdn.odb: $(TILE_DIR)/scan.odb $(TILE_COMMON) flow/tile/pdn.tcl
	$(call tile_stage,pdn)
$(TILE_DIR)/pins.odb: $(TILE_DIR)/pdn.odb $(TILE_COMMON) flow/tile/pins.tcl
	$(call tile_stage,pins)
$(TILE_DIR)/gplace.odb: $(TILE_DIR)/pins.odb $(TILE_COMMON) flow/tile/gplace.tcl flow/scan/stitch.tcl
	$(call tile_stage,gplace)
$(TILE_DIR)/place.odb: $(TILE_DIR)/gplace.odb $(TILE_COMMON) flow/tile/place.tcl
	$(call tile_stage,place)

$(TILE_DIR)/%.def: $(TILE_DIR)/%.odb
	@test -f $@

# Floorplan targets before placement, scan targets after it
check-floorplan: $(TILE_DIR)/gplace.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(TILE_DIR)/pins.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(TILE_DIR)/gplace.def $(OPENROAD) scripts/check_floorplan.tcl

# Picture of the placed tile
picture: doc/images/zru_tile_placed.png
doc/images/zru_tile_placed.png: $(TILE_DIR)/place.odb scripts/picture.tcl
	PICTURE_DEF=$(TILE_DIR)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit scripts/picture.tcl

# Checks

include tools/equiv.mk

equiv-tile: $(TILE_DIR)/equiv/pass

# Early sign-off on the placed tile (CI gives the global placement's DEF) and
# on the top's netlist
EARLY_TILE_DEF ?= $(TILE_DIR)/place.def
early-tile: $(EARLY_TILE_DEF)
	signoff run signoff/zru_tile.toml --early $(EARLY_TILE_DEF) --out build/signoff_early_tile

early-top: $(SYNTH_DIR)/zru/zru.v
	signoff run signoff/zru.toml --early $(SYNTH_DIR)/zru/zru.v --out build/signoff_early_top

# CI: the tile through global placement, with its equivalence and floorplan checks
ci-flow: $(TILE_DIR)/gplace.odb equiv-tile check-floorplan

clean-tile:
	rm -rf $(TILE_DIR)
