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
	check-floorplan early-tile early-top picture clean-tile tile-route tile-gds tile-views tile-picture signoff-tile \
	top-views-placed top-flow top-cts check-floorplan-top picture-top clean-top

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

# Clock tree, routing, routed repair and fill. Options of the tree builder
# beyond OpenROAD's come from the tool layer.
CTS_OPTIONS ?=
$(TILE_DIR)/cts.odb: export FLOW_CTS_OPTIONS = $(CTS_OPTIONS)
$(TILE_DIR)/cts.odb: $(TILE_DIR)/place.odb $(TILE_COMMON) flow/tile/cts.tcl
	$(call tile_stage,cts)
$(TILE_DIR)/grt.odb: $(TILE_DIR)/cts.odb $(TILE_COMMON) flow/tile/grt.tcl
	$(call tile_stage,grt)
$(TILE_DIR)/drt.odb: $(TILE_DIR)/grt.odb $(TILE_COMMON) flow/tile/drt.tcl
	$(call tile_stage,drt)
$(TILE_DIR)/eco.odb: $(TILE_DIR)/drt.odb $(TILE_COMMON) flow/tile/eco.tcl
	$(call tile_stage,eco)
$(TILE_DIR)/final.odb: $(TILE_DIR)/eco.odb $(TILE_COMMON) flow/tile/finish.tcl
	$(call tile_stage,finish)

$(TILE_DIR)/final.def $(TILE_DIR)/final.v: $(TILE_DIR)/final.odb
	@test -f $@

tile-route: $(TILE_DIR)/final.odb

# Tile GDS, the kit's cell layouts merged into the routed DEF
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_VIEWS := $(TILE_DIR)/views

tile-gds: $(TILE_VIEWS)/zru_tile.gds

$(TILE_VIEWS)/zru_tile.gds: $(TILE_DIR)/final.def flow/gds.py
	@mkdir -p $(@D)
	@echo "gds: zru_tile"
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd cells="$(CELL_GDS)" -rd out=$@ \
		> $(TILE_DIR)/logs/gds.log 2>&1 || { tail -20 $(TILE_DIR)/logs/gds.log; exit 1; }

# Tile views for the top, one session a corner. The slow session also writes
# the abstract, netlist, parasitics and constraints.
VIEW_CORNERS := SS TT FF
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/zru_tile,.lef .v .spef .sdc)

tile-views: $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/zru_tile_$(corner).lib) $(TILE_VIEW_FILES) \
	$(TILE_VIEWS)/zru_tile.gds

$(TILE_VIEWS)/zru_tile_%.lib: $(TILE_DIR)/final.odb constraints/zru_tile.func.sdc flow/tile/settings.tcl \
		flow/tile/views.tcl
	@mkdir -p $(@D)
	@echo "views: zru_tile $*"
	FLOW_RESULTS=$(TILE_DIR) FLOW_SDC=constraints/zru_tile.func.sdc VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" \
	$(PNR) -log $(TILE_DIR)/logs/views_$*.log flow/tile/views.tcl > /dev/null \
		|| { tail -30 $(TILE_DIR)/logs/views_$*.log; exit 1; }
$(TILE_VIEW_FILES): $(TILE_VIEWS)/zru_tile_SS.lib
	@test -f $@

# Whole sign-off of the tile
signoff-tile: $(TILE_DIR)/final.def $(TILE_VIEWS)/zru_tile.gds $(TILE_NETLIST)
	signoff run signoff/zru_tile.toml --out build/signoff/zru_tile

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

# Picture of the routed tile
tile-picture: doc/images/zru_tile.png
doc/images/zru_tile.png: $(TILE_DIR)/final.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit scripts/picture.tcl

# Placement-grade tile views for the top, one session a corner, from a copy
# of the tile's constraints without the port driver, which the timing model
# would otherwise count into every arc

PLACED_VIEWS := build/zru/tile_views

# $(1) corner, $(2) libraries
define tile_view
	@echo "views: zru_tile $(1) from the placed tile"
	FLOW_RESULTS=$(PLACED_VIEWS) VIEW_CORNER=$(1) VIEW_DB=$(TILE_DIR)/place.odb \
	VIEW_SDC=$(PLACED_VIEWS)/zru_tile.views.sdc VIEW_LIBS="$(2)" \
	$(PNR) -log $(PLACED_VIEWS)/$(1).log flow/top/tile_views.tcl > /dev/null \
		|| { tail -30 $(PLACED_VIEWS)/$(1).log; exit 1; }
endef

top-views-placed: $(PLACED_VIEWS)/zru_tile.lef $(foreach corner,SS TT FF,$(PLACED_VIEWS)/zru_tile_$(corner).lib)

$(PLACED_VIEWS)/zru_tile.views.sdc: constraints/zru_tile.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(PLACED_VIEWS)/zru_tile.lef $(PLACED_VIEWS)/zru_tile_SS.lib &: $(TILE_DIR)/place.odb \
		$(PLACED_VIEWS)/zru_tile.views.sdc flow/top/tile_views.tcl
	$(call tile_view,SS,$(SLOW_LIBS))
$(PLACED_VIEWS)/zru_tile_TT.lib $(PLACED_VIEWS)/zru_tile_FF.lib: $(PLACED_VIEWS)/zru_tile_%.lib: $(TILE_DIR)/place.odb \
		$(PLACED_VIEWS)/zru_tile.views.sdc flow/top/tile_views.tcl
	$(call tile_view,$*,$(call corner_libs,$*))

# Top layout, one database and DEF a stage. TOP_TILE_VIEWS names the tile's
# views: the placement-grade ones above until the routed tile has its own.

TOP_DIR := build/zru
TOP_NETLIST := $(SYNTH_DIR)/zru/zru.v
TOP_TILE_VIEWS ?= $(PLACED_VIEWS)
TOP_COMMON := flow/platform.tcl flow/top/settings.tcl flow/top/query.tcl constraints/zru.func.sdc \
	$(TOP_TILE_VIEWS)/zru_tile.lef $(TOP_TILE_VIEWS)/zru_tile_SS.lib

# $(1) stage
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@echo "layout: zru $(1)"
	FLOW_RESULTS=$(TOP_DIR) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=constraints/zru.func.sdc \
	FLOW_MACRO_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
	FLOW_MACRO_LIBS="$(MACRO_LIBS) $(TOP_TILE_VIEWS)/zru_tile_SS.lib" \
	FLOW_MACRO_FAST_LIBS="$(MACRO_LIBS) $(TOP_TILE_VIEWS)/zru_tile_FF.lib" \
	$(PNR) -log $(TOP_DIR)/logs/$(1).log flow/top/$(1).tcl > /dev/null \
		|| { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

top-flow: $(TOP_DIR)/place.odb

# The clock tree stands apart until its skew is mended
top-cts: $(TOP_DIR)/cts.odb

$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(TOP_COMMON) flow/top/floorplan.tcl
	$(call top_stage,floorplan)
$(TOP_DIR)/macros.odb: $(TOP_DIR)/floorplan.odb $(TOP_COMMON) flow/top/macros.tcl
	$(call top_stage,macros)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/macros.odb $(TOP_COMMON) flow/top/scan.tcl flow/scan/swap.tcl
	$(call top_stage,scan)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/scan.odb $(TOP_COMMON) flow/top/pdn.tcl
	$(call top_stage,pdn)
$(TOP_DIR)/pins.odb: $(TOP_DIR)/pdn.odb $(TOP_COMMON) flow/top/pins.tcl
	$(call top_stage,pins)
$(TOP_DIR)/gplace.odb: $(TOP_DIR)/pins.odb $(TOP_COMMON) flow/top/gplace.tcl flow/scan/stitch.tcl
	$(call top_stage,gplace)
$(TOP_DIR)/place.odb: $(TOP_DIR)/gplace.odb $(TOP_COMMON) flow/top/place.tcl
	$(call top_stage,place)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(TOP_COMMON) $(TOP_TILE_VIEWS)/zru_tile_FF.lib flow/top/cts.tcl
	$(call top_stage,cts)

$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb
	@test -f $@

# Floorplan targets of the top before placement, scan and utilization after it
check-floorplan-top: $(TOP_DIR)/place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(TOP_DIR)/pins.def CHECK_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
		$(OPENROAD) scripts/check_floorplan_top.tcl
	CHECK_STAGE=placed CHECK_DEF=$(TOP_DIR)/place.def CHECK_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
		$(OPENROAD) scripts/check_floorplan_top.tcl

# Picture of the placed top
picture-top: doc/images/zru_placed.png
# The viewer leaves out cells under a pixel, so the picture is drawn three
# times as wide and scaled down
doc/images/zru_placed.png: $(TOP_DIR)/place.odb scripts/picture_top.tcl
	PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$(TOP_DIR)/placed.png PICTURE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
		PICTURE_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
		openroad -no_init -no_splash -gui -exit scripts/picture_top.tcl
	convert $(TOP_DIR)/placed.png -resize 1000x $@

clean-top:
	rm -rf $(TOP_DIR)

# Checks

include tools/equiv.mk

equiv-tile: $(TILE_DIR)/equiv/pass

# Early sign-off on the placed tile (CI gives the global placement's DEF) and
# on the top's netlist
EARLY_TILE_DEF ?= $(TILE_DIR)/place.def
early-tile: $(EARLY_TILE_DEF)
	signoff run signoff/zru_tile.toml --early $(EARLY_TILE_DEF) --out build/signoff_early_tile

# The top is judged on its placement, with the tile's views that placed it
EARLY_TOP_DEF ?= $(TOP_DIR)/place.def
early-top: $(EARLY_TOP_DEF)
	signoff run signoff/zru.toml --early $(EARLY_TOP_DEF) -D tile_views=$(TOP_TILE_VIEWS) --out build/signoff_early_top

# CI: the tile through global placement, with its equivalence and floorplan checks
ci-flow: $(TILE_DIR)/gplace.odb equiv-tile check-floorplan

clean-tile:
	rm -rf $(TILE_DIR)
