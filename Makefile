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
	top-views-placed top-flow top-cts top-route top-gds flat-timing signoff-top check-floorplan-top \
	check-floorplan-top-scan picture-top \
	top-picture clean-top cell-classes repair-groups congestion-picture flow-vs-signoff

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

# The tile is laid out as an ECO on release 1.4's routed tile, which is
# built from that release's own commit in a folder of its own, with the
# thread count of its release run, so that it comes out the same. The build
# checks it against the SHA-256 of that run's routed DEF.
BASE_COMMIT := 672f1034ec8e83d7b44ccc5b5f071e7bb84a3873
BASE_THREADS := 8
BASE_SRC := build/base/src
BASE_TILE := $(BASE_SRC)/build/zru_tile
ECO_LEFS := $(CELL_LEFS)

$(BASE_SRC)/Makefile:
	@rm -rf $(BASE_SRC)
	@mkdir -p $(BASE_SRC)/build
	@echo "base: release 1.4, commit $(BASE_COMMIT)"
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

$(BASE_TILE)/final.odb: | $(BASE_SRC)/Makefile
	$(MAKE) -C $(BASE_SRC) tile-route THREADS=$(BASE_THREADS)
	@cd $(BASE_TILE) && grep " zru_tile/final.def$$" $(CURDIR)/flow/eco/base.sha256 | sed 's| zru_tile/|  |' \
		| sha256sum -c - || { echo "base: the routed tile differs from release 1.4's"; exit 1; }
$(BASE_TILE)/final.def $(BASE_TILE)/final.v $(BASE_TILE)/scan_chains.txt $(BASE_TILE)/pins.def \
		$(BASE_TILE)/place.def: $(BASE_TILE)/final.odb
	@test -f $@

.PHONY: base
base: $(BASE_TILE)/final.odb

# The reuse-check ECO: the resynthesized tile's new registers and their
# fan-in, copied into release 1.4's routed tile with spare cells, and routed
# where it changed. TILE_ROUTED = $(TILE_DIR)/drt.odb lays the tile out
# again from the RTL instead.
TILE_ROUTED ?= $(TILE_DIR)/reuse.odb

$(TILE_DIR)/reuse_patch.tcl: $(TILE_NETLIST) $(BASE_TILE)/final.v scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --top zru_tile --new $(TILE_NETLIST) --old $(BASE_TILE)/final.v \
		--lef $(ECO_LEFS) --out $@
$(TILE_DIR)/reuse.odb: export FLOW_ECO_START = $(BASE_TILE)/final.odb
$(TILE_DIR)/reuse.odb: export FLOW_ECO_PATCH = $(TILE_DIR)/reuse_patch.tcl
$(TILE_DIR)/reuse.odb: export FLOW_ECO_CHAINS = $(BASE_TILE)/scan_chains.txt
$(TILE_DIR)/reuse.odb: $(BASE_TILE)/final.odb $(TILE_DIR)/reuse_patch.tcl $(TILE_COMMON) flow/tile/reuse.tcl \
		flow/eco/patch.tcl
	$(call tile_stage,reuse)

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
$(TILE_DIR)/eco.odb: export FLOW_ECO_INPUT = $(notdir $(basename $(TILE_ROUTED)))
$(TILE_DIR)/eco.odb: $(TILE_ROUTED) $(TILE_COMMON) flow/tile/eco.tcl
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

# Whole sign-off of each level. A release run gives SIGNOFF_FLAGS=--record,
# which writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Whole sign-off of the tile
signoff-tile: $(TILE_DIR)/final.def $(TILE_VIEWS)/zru_tile.gds $(TILE_NETLIST)
	signoff run signoff/zru_tile.toml $(SIGNOFF_FLAGS) --out build/signoff/zru_tile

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
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_COMMON := flow/platform.tcl flow/top/settings.tcl flow/top/corners.tcl flow/top/query.tcl flow/extract.tcl \
	$(FLOW_HOOKS) \
	constraints/zru.func.sdc \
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
$(TOP_DIR)/cts.odb: export FLOW_CTS_OPTIONS = $(CTS_OPTIONS)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(TOP_COMMON) $(TOP_TILE_VIEWS)/zru_tile_FF.lib flow/top/cts.tcl
	$(call top_stage,cts)
$(TOP_DIR)/grt.odb: $(TOP_DIR)/cts.odb $(TOP_COMMON) flow/top/grt.tcl
	$(call top_stage,grt)
$(TOP_DIR)/drt.odb: $(TOP_DIR)/grt.odb $(TOP_COMMON) flow/top/drt.tcl
	$(call top_stage,drt)
$(TOP_DIR)/eco.odb: export FLOW_ECO_INPUT = drt
$(TOP_DIR)/eco.odb: $(TOP_DIR)/drt.odb $(TOP_COMMON) $(TOP_TILE_VIEWS)/zru_tile_FF.lib flow/top/eco.tcl
	$(call top_stage,eco)
# Routing markers that the finish accepts: none, but for a diagnostic run
TOP_ACCEPTED_MARKERS ?= 0
$(TOP_DIR)/final.odb: export FLOW_ACCEPTED_MARKERS = $(TOP_ACCEPTED_MARKERS)
$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb $(TOP_COMMON) flow/top/finish.tcl
	$(call top_stage,finish)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb
	@test -f $@

top-route: $(TOP_DIR)/final.odb

# Top GDS: the kit's cell layouts and the routed tile merged into the routed
# DEF. The fakeregfile RAMs have no layout and stay empty.
TOP_GDS := $(TOP_DIR)/zru.gds

top-gds: $(TOP_GDS)

$(TOP_GDS): $(TOP_DIR)/final.def $(TILE_VIEWS)/zru_tile.gds flow/gds.py
	@echo "gds: zru"
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TILE_VIEWS)/zru_tile.lef" \
		-rd cells="$(TILE_VIEWS)/zru_tile.gds $(CELL_GDS)" -rd allow_empty='fakeregfile_.*' -rd out=$@ \
		> $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# Flat timing of the routed top with every tile's netlist and parasitics,
# one session for each corner and mode, each with the top's hand-off
# constraints of its own corner
FLAT_DIR := build/flat_timing
HANDOFF_DIR := build/handoff
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,func shift,$(FLAT_DIR)/$(corner)_$(mode).txt))
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))
flat_sdc = $(HANDOFF_DIR)/zru/zru.$(call flat_mode,$(1)).$(call flat_corner,$(1)).sdc

flat-timing: $(FLAT_RUNS)

# Each run's own constraints
$(foreach run,$(FLAT_RUNS),$(eval $(run): $(call flat_sdc,$(basename $(notdir $(run))))))

$(FLAT_DIR)/%.txt: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TILE_DIR)/final.v $(TILE_VIEWS)/zru_tile.spef \
		scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@echo "flat timing: $*"
	FLAT_CORNER=$(call flat_corner,$*) FLAT_MODE=$(call flat_mode,$*) \
	FLAT_LIBS="$(call corner_libs,$(call flat_corner,$*)) $(MACRO_LIBS)" \
	FLAT_TOP_NETLIST=$(TOP_DIR)/final.v FLAT_TOP_SPEF=$(TOP_DIR)/final.spef \
	FLAT_TILE_NETLIST=$(TILE_DIR)/final.v FLAT_TILE_SPEF=$(TILE_VIEWS)/zru_tile.spef FLAT_REPORT=$@ \
	FLAT_SDC=$(call flat_sdc,$*) \
	$(PNR) -log $(FLAT_DIR)/$*.log scripts/flat_timing.tcl > /dev/null \
		|| { tail -30 $(FLAT_DIR)/$*.log; exit 1; }

# Whole sign-off of the top, on the routed tile's views of every corner
signoff-top: $(TOP_DIR)/final.def $(TOP_GDS) $(TOP_NETLIST) \
		$(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/zru_tile_$(corner).lib) $(TILE_VIEW_FILES)
	signoff run signoff/zru.toml $(SIGNOFF_FLAGS) --out build/signoff/zru

# Floorplan picture of the routed top: tiles, RAMs, keep-out, halos and the
# top's cells, with its wires faint over them
top-picture: doc/images/zru.png
doc/images/zru.png: $(TOP_DIR)/final.def $(TOP_TILE_VIEWS)/zru_tile.lef scripts/picture_floorplan.py
	$(PYTHON_EXE) scripts/picture_floorplan.py --def $< --width 1200 --out $@ \
		--lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef"

$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb
	@test -f $@

# Placed cells of the routed top by class, and the loads that its hold buffers
# serve
cell-classes: $(TOP_DIR)/final.odb scripts/cell_classes.tcl
	@set -o pipefail; CLASSES_DB=$< $(PNR) scripts/cell_classes.tcl | grep -E "^(FIGURE|hold:)" \
		| tee $(TOP_DIR)/reports/cell_classes.txt

# Repair cells of the routed top by the net group that they serve and the
# length of the route behind them, and the nets of the placed top that cross
# each raw-RAM pair, by group
repair-groups: $(TOP_DIR)/final.odb $(TOP_DIR)/gplace.odb scripts/repair_groups.tcl
	@set -o pipefail; GROUPS_DB=$(TOP_DIR)/final.odb $(PNR) scripts/repair_groups.tcl | grep -E "^GROUP" \
		| tee $(TOP_DIR)/reports/repair_groups.txt
	@set -o pipefail; GROUPS_CUTS=rams GROUPS_DB=$(TOP_DIR)/gplace.odb $(PNR) scripts/repair_groups.tcl \
		| grep -E "^CUT" | tee $(TOP_DIR)/reports/ram_pair_cuts.txt

# The flow's slack of every end of the routed top beside sign-off's, worst
# of each group of ends at SS (setup) and FF (hold); needs the top's
# sign-off run (make signoff-top)
SIGNOFF_TOP_TIMING := build/signoff/zru/timing/func
flow-vs-signoff: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef scripts/flow_vs_signoff.tcl scripts/flow_vs_signoff.py
	@test -f $(SIGNOFF_TOP_TIMING)/SS/sta.tsv -a -f $(SIGNOFF_TOP_TIMING)/FF/sta.tsv \
		|| { echo "flow-vs-signoff: no sign-off timing of the top; run make signoff-top"; exit 1; }
	FLOW_RESULTS=$(TOP_DIR) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=constraints/zru.func.sdc \
	FLOW_MACRO_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
	FLOW_MACRO_LIBS="$(MACRO_LIBS) $(TOP_TILE_VIEWS)/zru_tile_SS.lib" \
	FLOW_MACRO_FAST_LIBS="$(MACRO_LIBS) $(TOP_TILE_VIEWS)/zru_tile_FF.lib" COMPARE_OUT=$(TOP_DIR)/compare \
	$(PNR) -log $(TOP_DIR)/logs/compare.log scripts/flow_vs_signoff.tcl > /dev/null \
		|| { tail -30 $(TOP_DIR)/logs/compare.log; exit 1; }
	@set -o pipefail; python3 scripts/flow_vs_signoff.py --flow-setup $(TOP_DIR)/compare/setup_SS.txt \
		--flow-hold $(TOP_DIR)/compare/hold_FF.txt --signoff-slow $(SIGNOFF_TOP_TIMING)/SS/sta.tsv \
		--signoff-fast $(SIGNOFF_TOP_TIMING)/FF/sta.tsv | tee $(TOP_DIR)/reports/flow_vs_signoff.txt

# Picture of the top's first global route: the gcell edges over capacity,
# from the report that the global route stage writes before its repair
congestion-picture: doc/images/zru_congestion.png
doc/images/zru_congestion.png: $(TOP_DIR)/grt.odb $(TOP_DIR)/cts.def scripts/picture_congestion.py
	$(PYTHON_EXE) scripts/picture_congestion.py --def $(TOP_DIR)/cts.def \
		--report $(TOP_DIR)/reports/grt_congestion.rpt --width 900 --out $@ \
		--lefs "$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
		--title "gcell edges over capacity at the first global route"

# Floorplan targets of the top before placement, scan and utilization after it
check-floorplan-top: $(TOP_DIR)/place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(TOP_DIR)/pins.def CHECK_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
		$(OPENROAD) scripts/check_floorplan_top.tcl
	CHECK_STAGE=placed CHECK_DEF=$(TOP_DIR)/place.def CHECK_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
		$(OPENROAD) scripts/check_floorplan_top.tcl

# The same targets on the scan database, which CI builds: the grid and the
# pins come later, and the chains are judged by the stitch's plan
check-floorplan-top-scan: $(TOP_DIR)/scan.odb
	CHECK_STAGE=scan CHECK_DEF=$(TOP_DIR)/scan.def CHECK_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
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

# Own checks: the targets that sign-off does not measure. Run make -k
# own-checks to see every verdict, since make stops at the first failure.

CHECK_DIR := build/checks
CHECK_TIMEOUT := 1800
CLK_PERIOD_NS := 0.888
TT_LIBS := $(call corner_libs,TT)
CELL_MODELS := $(CHECK_DIR)/cells.v
RAM_MODELS := sim/models/fakeregfile_128x64.v sim/models/fakeregfile_64x64.v
CHECK_INCLUDES :=
OWN_CHECKS := scan-flush x-reset bound-assertions link-tests drain-tests reuse-faults power-figures power-unit \
	slvt-share size-report

.PHONY: own-checks $(OWN_CHECKS) scan-flush-tile scan-flush-top x-reset-top x-reset-tile x-reset-fault

own-checks: $(OWN_CHECKS)
	@echo "own checks: all passed"

# Cell models for simulation, from the Liberty functions
$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	MODELS_OUT=$@ MODELS_LIBS="$(TT_LIBS)" yosys -q -c scripts/cell_models.tcl

# Scan flush through every chain of the routed tile and of the routed top
# with the tile's netlist in each tile
SCAN_CYCLES := 600

scan-flush: scan-flush-tile scan-flush-top

scan-flush-tile: $(CELL_MODELS) $(TILE_DIR)/final.v $(TILE_DIR)/scan_chains.txt scripts/scan_flush_tb.sv \
		scripts/scan_flush.py
	@mkdir -p $(CHECK_DIR)
	@echo "scan flush: zru_tile, $(TILE_DIR)/final.v"
	timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,scan_flush_tb,$(PKG) $(CELL_MODELS) $(TILE_DIR)/final.v \
		scripts/scan_flush_tb.sv,,+cycles=$(SCAN_CYCLES)) > $(CHECK_DIR)/scan_tile.sim.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/scan_tile.sim.log; exit 1; }
	set -o pipefail; python3 scripts/scan_flush.py $(CHECK_DIR)/scan_tile.sim.log \
		--chains $(TILE_DIR)/scan_chains.txt --netlist $(TILE_DIR)/final.v | tee $(CHECK_DIR)/scan_tile.log

scan-flush-top: $(CELL_MODELS) $(TILE_DIR)/final.v $(TILE_DIR)/scan_chains.txt $(TOP_DIR)/final.v \
		$(TOP_DIR)/scan_chains.txt scripts/scan_flush_tb.sv scripts/scan_flush.py
	@mkdir -p $(CHECK_DIR)
	@echo "scan flush: zru, $(TOP_DIR)/final.v with $(TILE_DIR)/final.v in every tile"
	timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,scan_flush_tb,$(PKG) $(CELL_MODELS) $(RAM_MODELS) \
		$(TILE_DIR)/final.v $(TOP_DIR)/final.v scripts/scan_flush_tb.sv,SCAN_TOP,+cycles=$(SCAN_CYCLES)) \
		> $(CHECK_DIR)/scan_top.sim.log 2>&1 || { tail -20 $(CHECK_DIR)/scan_top.sim.log; exit 1; }
	set -o pipefail; python3 scripts/scan_flush.py $(CHECK_DIR)/scan_top.sim.log \
		--chains $(TOP_DIR)/scan_chains.txt --netlist $(TOP_DIR)/final.v \
		--tile-chains $(TILE_DIR)/scan_chains.txt --tiles 8 \
		| tee $(CHECK_DIR)/scan_top.log

# Control outputs after both resets, from an unknown start: the RTL top and
# the routed tile, and at the top the gated clocks of the ten RAMs. A run
# passes when the simulator exits 0 and its last line is XRESET PASS.
x-reset: x-reset-top x-reset-fault x-reset-tile

# $(1) name, $(2) files, $(3) defines
define x_reset
	@mkdir -p $(CHECK_DIR)
	@echo "x-reset: $(1)"
	@set -o pipefail; timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,x_reset_tb,$(2) scripts/x_reset_tb.sv,$(3),) 2>&1 \
		| tee $(CHECK_DIR)/x_reset_$(1).log; status=$$?; \
		test $$status -eq 0 && test "$$(tail -n 1 $(CHECK_DIR)/x_reset_$(1).log)" = "XRESET PASS"
endef

x-reset-top: $(TOP_RTL) $(RAM_MODELS) sim/models/ICGx1_ASAP7_75t_R.v scripts/x_reset_tb.sv
	$(call x_reset,top,$(TOP_RTL) $(RAM_MODELS) sim/models/ICGx1_ASAP7_75t_R.v,)

# A copy of the top whose plane-table read enable has no reset must fail, on
# the read clocks of both plane RAMs alone
XRESET_FAULT_DIR := $(CHECK_DIR)/x_reset_fault
XRESET_FAULT_RTL := $(patsubst rtl/top/zru_link_in.sv,$(XRESET_FAULT_DIR)/zru_link_in.sv,$(TOP_RTL))
$(XRESET_FAULT_DIR)/zru_link_in.sv: rtl/top/zru_link_in.sv
	@mkdir -p $(@D)
	sed "/read_ren <= 1'b0;/d" $< > $@
	@test "$$(diff $< $@ | grep -c '^<')" = 1 || { echo "x-reset: the mutation of $< did not remove exactly one line"; exit 1; }

x-reset-fault: $(XRESET_FAULT_DIR)/zru_link_in.sv $(TOP_RTL) $(RAM_MODELS) sim/models/ICGx1_ASAP7_75t_R.v \
		scripts/x_reset_tb.sv
	@echo "x-reset: top with the plane table's read enable left without reset, which must fail"
	@timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,x_reset_tb,$(XRESET_FAULT_RTL) $(RAM_MODELS) \
		sim/models/ICGx1_ASAP7_75t_R.v scripts/x_reset_tb.sv,,) > $(XRESET_FAULT_DIR)/x_reset.log 2>&1; \
		status=$$?; log=$(XRESET_FAULT_DIR)/x_reset.log; grep "^xreset: .* unknown at" $$log; \
		test $$status -eq 1 && test "$$(tail -n 1 $$log)" = "XRESET FAIL" \
		&& test "$$(grep -c '^xreset: .* unknown at' $$log)" = 2 \
		&& grep -q "^xreset: u_plane_ram_0.read_clk unknown at" $$log \
		&& grep -q "^xreset: u_plane_ram_1.read_clk unknown at" $$log \
		|| { echo "x-reset: the copy was not caught on the plane RAMs' read clocks alone (exit $$status)"; exit 1; }
	@echo "x-reset: the copy fails on the plane RAMs' read clocks, as it must"

x-reset-tile: $(CELL_MODELS) $(TILE_DIR)/final.v scripts/x_reset_tb.sv
	$(call x_reset,tile,$(PKG) $(CELL_MODELS) $(TILE_DIR)/final.v,XRESET_TILE)

# Bench runs on the RTL with assertions bound into every tile, feeder stage,
# RAM wrapper, drain buffer, the link input and the ring node. They check that
# the core gate of a quiet tile closes, that each stage loads and passes east
# only the records that it must, that each RAM clock rises exactly at the end
# of the cycles in which its enable is high, and that each register behind a
# transfer gate matches a shadow on the free clock and holds while its enable
# is low. Four mutated copies of the RTL must each fail an assertion while the
# bench passes them. The scan_shift run shifts for 300 cycles after traffic
# and then applies the power-on resets, since no check may fire in shift.
ASSERT_DIR := $(CHECK_DIR)/assertions
ASSERT_SOURCES := tests/assertions/zru_gate_check.sv tests/assertions/zru_feeder_check.sv \
	tests/assertions/zru_ram_clock_check.sv tests/assertions/zru_hold_check.sv tests/assertions/zru_request_check.sv \
	tests/assertions/zru_operand_check.sv tests/assertions/zru_checks.sv
ASSERT_BENCH := $(RAM_MODELS) sim/models/ICGx1_ASAP7_75t_R.v model/zru_model.sv tb/zru_tb_pkg.sv tb/zru_tb.sv \
	$(ASSERT_SOURCES)
ASSERT_DEPS := $(TOP_RTL) $(ASSERT_BENCH) $(wildcard model/*.svh tb/*.svh) tests/cases/hazards.txt tests/cases/carries.txt \
	scripts/assertion_runs.py
ASSERT_RUNS := workload quarter idle core_reset ring_reset backpressure share hazards carries random-1 random-2 rounding \
	reuse scan_shift
DRAIN_BUSY_RUNS := idle backpressure
FEEDER_EAST_RUNS := workload hazards
RAM_STUCK_RUNS := idle hazards
TAG_ON_TAKE_RUNS := idle backpressure
STATE_NO_CREDIT_RUNS := idle backpressure
REQUEST_IDLE_RUNS := idle
OPERAND_LOAD_RUNS := random-1
assert_logs = $(addprefix $(ASSERT_DIR)/$(1)/,$(addsuffix .log,$(2)))

# random-N runs the random test with seed N
assert_args = +test=$(firstword $(subst -, ,$(1))) $(if $(word 2,$(subst -, ,$(1))),+seed=$(word 2,$(subst -, ,$(1)))) \
	+period_ns=$(CLK_PERIOD_NS)

# The drain reports busy for good, so the core gate never closes
DRAIN_BUSY_RTL := $(patsubst rtl/tile/zru_drain.sv,$(ASSERT_DIR)/drain_busy/zru_drain.sv,$(TOP_RTL))
$(ASSERT_DIR)/drain_busy/zru_drain.sv: rtl/tile/zru_drain.sv
	@mkdir -p $(@D)
	sed "/assign busy =/s/(|stage_valid)/(1'b1)/" $< > $@
	@! cmp -s $< $@ || { echo "assertions: the mutation left $< unchanged"; exit 1; }

# Feeder 1 passes the records of its own column east
FEEDER_EAST_RTL := $(patsubst rtl/top/zru_feeder.sv,$(ASSERT_DIR)/feeder_east/zru_feeder.sv,$(TOP_RTL))
$(ASSERT_DIR)/feeder_east/zru_feeder.sv: rtl/top/zru_feeder.sv
	@mkdir -p $(@D)
	sed "/east_valid <= in_valid/s/in_block\[1:0\]/(COLUMN == 1 ? {in_block[1], 1'b0} : in_block[1:0])/" $< > $@
	@! cmp -s $< $@ || { echo "assertions: the mutation left $< unchanged"; exit 1; }

# The read gate of u_raw_ram_2 alone has its enable stuck at 1. The wrapper
# takes a parameter for it, so that the copy keeps the module name that the
# checker is bound to.
RAM_STUCK_RTL := $(patsubst rtl/mem/zru_raw_ram.sv,$(ASSERT_DIR)/ram_stuck/zru_raw_ram.sv,\
	$(patsubst rtl/top/zru.sv,$(ASSERT_DIR)/ram_stuck/zru.sv,$(TOP_RTL)))
$(ASSERT_DIR)/ram_stuck/zru_raw_ram.sv: rtl/mem/zru_raw_ram.sv
	@mkdir -p $(@D)
	sed -e "s/^module zru_raw_ram (/module zru_raw_ram #(parameter bit READ_GATE_STUCK = 1'b0) (/" \
		-e "s/\.enable      (ren),/.enable      (ren | READ_GATE_STUCK),/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "assertions: the mutation of $< did not change exactly two lines"; exit 1; }
$(ASSERT_DIR)/ram_stuck/zru.sv: rtl/top/zru.sv
	@mkdir -p $(@D)
	sed "s/^  zru_raw_ram u_raw_ram_2 (/  zru_raw_ram #(.READ_GATE_STUCK(1'b1)) u_raw_ram_2 (/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "assertions: the mutation of $< did not change exactly one line"; exit 1; }

# The ring node raises a request whenever it is idle, a mutant that the
# bench does not see, since the settings are captured again unchanged
REQUEST_IDLE_RTL := $(patsubst rtl/top/zru_ring_node.sv,$(ASSERT_DIR)/request_idle/zru_ring_node.sv,$(TOP_RTL))
$(ASSERT_DIR)/request_idle/zru_ring_node.sv: rtl/top/zru_ring_node.sv
	@mkdir -p $(@D)
	sed "s/^  assign toggle = idle & (repost | write_zcfg);$$/  assign toggle = idle \& 1'b1;/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "assertions: the mutation of $< did not change exactly one line"; exit 1; }

# The state gate of every drain buffer leaves out a credit given alone, so a
# buffer returns no credit until its next word or head. The bench still
# passes, since the credits come back later.
STATE_NO_CREDIT_RTL := $(patsubst rtl/top/zru_drain_buffer.sv,$(ASSERT_DIR)/state_no_credit/zru_drain_buffer.sv,$(TOP_RTL))
$(ASSERT_DIR)/state_no_credit/zru_drain_buffer.sv: rtl/top/zru_drain_buffer.sv
	@mkdir -p $(@D)
	sed "s/\.enable      (dr_valid | head_take | give_credit | dr_credit | ~rst_n),/.enable      (dr_valid | head_take | dr_credit | ~rst_n),/" \
		$< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "assertions: the mutation of $< did not change exactly one line"; exit 1; }

# The tag gate of a drain buffer's write slot also opens when a beat leaves.
# The beat's last word writes the tags again, so the writeback is unchanged.
TAG_ON_TAKE_RTL := $(patsubst rtl/top/zru_drain_buffer.sv,$(ASSERT_DIR)/tag_on_take/zru_drain_buffer.sv,$(TOP_RTL))
$(ASSERT_DIR)/tag_on_take/zru_drain_buffer.sv: rtl/top/zru_drain_buffer.sv
	@mkdir -p $(@D)
	sed "s/\.enable      (dr_valid & (write_slot == slot\[0\])),/.enable      ((dr_valid | head_take) \& (write_slot == slot[0])),/" \
		$< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "assertions: the mutation of $< did not change exactly one line"; exit 1; }

# The tile's record plane loads at every read step from its edge register,
# so it can change between the reuse check's slot choice and its compare,
# which the two-cycle compare of the constraints rules out
OPERAND_LOAD_RTL := $(patsubst rtl/tile/zru_tile.sv,$(ASSERT_DIR)/operand_load/zru_tile.sv,$(TOP_RTL))
$(ASSERT_DIR)/operand_load/zru_tile.sv: rtl/tile/zru_tile.sv
	@mkdir -p $(@D)
	sed -e "s/^  assign record_load = r_valid & r_first;$$/  assign record_load = r_valid;/" \
		-e "s/^    e1_record_\([a-z0-9]*\) <= head_\([a-z0-9]*\);$$/    e1_record_\1 <= record_\2;/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 4 || { echo "assertions: the mutation of $< did not change exactly four lines"; exit 1; }

# $(1) run, $(2) RTL files, $(3) clean, or the assertion that must fail
define assert_run
	@mkdir -p $(@D)
	@echo "assertions: +test=$(1) on $(notdir $(@D))"
	@timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,zru_tb,$(2) $(ASSERT_BENCH),,$(call assert_args,$(1))) \
		> $(@:.log=.out) 2>&1; \
		python3 scripts/assertion_runs.py verdict $(@:.log=.out) --status $$? --expect $(3)
	@cp $(@:.log=.out) $@
endef

$(ASSERT_DIR)/%.log: CHECK_INCLUDES := tb model
$(ASSERT_DIR)/rtl/%.log: $(ASSERT_DEPS)
	$(call assert_run,$*,$(TOP_RTL),clean)
$(ASSERT_DIR)/drain_busy/%.log: $(ASSERT_DEPS) $(ASSERT_DIR)/drain_busy/zru_drain.sv
	$(call assert_run,$*,$(DRAIN_BUSY_RTL),gate)
$(ASSERT_DIR)/feeder_east/%.log: $(ASSERT_DEPS) $(ASSERT_DIR)/feeder_east/zru_feeder.sv
	$(call assert_run,$*,$(FEEDER_EAST_RTL),feeder)
$(ASSERT_DIR)/ram_stuck/%.log: $(ASSERT_DEPS) $(ASSERT_DIR)/ram_stuck/zru_raw_ram.sv $(ASSERT_DIR)/ram_stuck/zru.sv
	$(call assert_run,$*,$(RAM_STUCK_RTL),ram)
$(ASSERT_DIR)/tag_on_take/%.log: $(ASSERT_DEPS) $(ASSERT_DIR)/tag_on_take/zru_drain_buffer.sv
	$(call assert_run,$*,$(TAG_ON_TAKE_RTL),hold)
$(ASSERT_DIR)/state_no_credit/%.log: $(ASSERT_DEPS) $(ASSERT_DIR)/state_no_credit/zru_drain_buffer.sv
	$(call assert_run,$*,$(STATE_NO_CREDIT_RTL),hold)
$(ASSERT_DIR)/request_idle/%.log: $(ASSERT_DEPS) $(ASSERT_DIR)/request_idle/zru_ring_node.sv
	$(call assert_run,$*,$(REQUEST_IDLE_RTL),request)
$(ASSERT_DIR)/operand_load/%.log: $(ASSERT_DEPS) $(ASSERT_DIR)/operand_load/zru_tile.sv
	$(call assert_run,$*,$(OPERAND_LOAD_RTL),operand)

bound-assertions: $(call assert_logs,rtl,$(ASSERT_RUNS)) $(call assert_logs,drain_busy,$(DRAIN_BUSY_RUNS)) \
		$(call assert_logs,feeder_east,$(FEEDER_EAST_RUNS)) $(call assert_logs,ram_stuck,$(RAM_STUCK_RUNS)) \
		$(call assert_logs,tag_on_take,$(TAG_ON_TAKE_RUNS)) $(call assert_logs,state_no_credit,$(STATE_NO_CREDIT_RUNS)) \
		$(call assert_logs,request_idle,$(REQUEST_IDLE_RUNS)) $(call assert_logs,operand_load,$(OPERAND_LOAD_RUNS))
	@set -o pipefail; python3 scripts/assertion_runs.py summary --clean $(call assert_logs,rtl,$(ASSERT_RUNS)) \
		--drain-busy $(call assert_logs,drain_busy,$(DRAIN_BUSY_RUNS)) \
		--feeder-east $(call assert_logs,feeder_east,$(FEEDER_EAST_RUNS)) \
		--ram-stuck $(call assert_logs,ram_stuck,$(RAM_STUCK_RUNS)) \
		--tag-on-take $(call assert_logs,tag_on_take,$(TAG_ON_TAKE_RUNS)) \
		--state-no-credit $(call assert_logs,state_no_credit,$(STATE_NO_CREDIT_RUNS)) \
		--request-idle $(call assert_logs,request_idle,$(REQUEST_IDLE_RUNS)) \
		--operand-load $(call assert_logs,operand_load,$(OPERAND_LOAD_RUNS)) | tee $(ASSERT_DIR)/summary.log

# Directed cases of the link input and the plane table, on the RTL and on
# copies with one fault each, which the script writes under build/link_tests
LINK_DIR := build/link_tests
LINK_FILES := $(PKG) rtl/common/zru_clock_gate.sv rtl/mem/zru_plane_ram.sv rtl/top/zru_link_in.sv \
	sim/models/fakeregfile_128x64.v sim/models/ICGx1_ASAP7_75t_R.v tests/link/zru_link_tb.sv

link-tests: $(LINK_FILES) scripts/link_tests.py
	@mkdir -p $(LINK_DIR)
	@set -o pipefail; python3 scripts/link_tests.py --out $(LINK_DIR) --timeout $(CHECK_TIMEOUT) --files $(LINK_FILES) \
		-- $(call CHECK_SIM,zru_link_tb,,,) | tee $(LINK_DIR)/summary.log

# Reset cases of one drain buffer in a testbench of its own, on the RTL and
# on copies whose write slot or read slot loses its reset, which must fail.
# The write slot copy still resets while the slot is unknown, at power-on.
DRAIN_DIR := build/drain_tests
DRAIN_FILES := $(PKG) rtl/common/zru_clock_gate.sv sim/models/ICGx1_ASAP7_75t_R.v
DRAIN_FAULTS := write_slot read_slot
fault_write_slot := s/^      write_slot <= 1'b0;$$/      write_slot <= \$$isunknown(write_slot ^ close_beat) ? 1'b0 : write_slot ^ close_beat;/
fault_read_slot := s/^      read_slot <= 1'b0;$$/      read_slot <= \$$isunknown(read_slot ^ head_take) ? 1'b0 : read_slot ^ head_take;/

# $(1) name, $(2) drain buffer source, $(3) verdict that the run must print
define drain_run
	@mkdir -p $(DRAIN_DIR)
	@echo "drain tests: $(1)"
	@timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,zru_drain_tb,$(DRAIN_FILES) $(2) tests/drain/zru_drain_tb.sv,,) \
		> $(DRAIN_DIR)/$(1).log 2>&1; \
		grep -q "^DRAIN $(3)$$" $(DRAIN_DIR)/$(1).log || { tail -5 $(DRAIN_DIR)/$(1).log; \
			echo "drain tests: $(1) did not print DRAIN $(3)"; exit 1; }; \
		grep -m 1 "FAULT\|checks" $(DRAIN_DIR)/$(1).log
endef

$(DRAIN_DIR)/%/zru_drain_buffer.sv: rtl/top/zru_drain_buffer.sv
	@mkdir -p $(@D)
	sed "$(fault_$*)" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "drain tests: the mutation of $< did not change exactly one line"; exit 1; }

.PHONY: drain-tests
drain-tests: $(DRAIN_FILES) rtl/top/zru_drain_buffer.sv tests/drain/zru_drain_tb.sv \
		$(foreach fault,$(DRAIN_FAULTS),$(DRAIN_DIR)/$(fault)/zru_drain_buffer.sv)
	$(call drain_run,rtl,rtl/top/zru_drain_buffer.sv,PASS)
	$(call drain_run,write_slot,$(DRAIN_DIR)/write_slot/zru_drain_buffer.sv,FAIL)
	$(call drain_run,read_slot,$(DRAIN_DIR)/read_slot/zru_drain_buffer.sv,FAIL)
	@echo "drain tests: PASS, the RTL passes and $(words $(DRAIN_FAULTS)) fault copies fail"

# Faults of the reuse check, each one line changed in a copy of the RTL under
# build/reuse_faults/NAME, which the bench's reuse run must fail while the RTL
# passes it. Each verdict names the step that caught the fault and its check.
REUSE_FAULT_DIR := build/reuse_faults
REUSE_BENCH := $(RAM_MODELS) sim/models/ICGx1_ASAP7_75t_R.v model/zru_model.sv tb/zru_tb_pkg.sv tb/zru_tb.sv
REUSE_FAULTS := bits64 not_sticky clear_wins raw enable_ignored free_slot core_reset_clears ring_reset_keeps

# compare z0 and dzdx alone
reuse_source_bits64 := rtl/tile/zru_reuse_check.sv
reuse_fault_bits64 := s/(slot_plane != record_plane)/(slot_plane[63:0] != record_plane[63:0])/
# the bit holds only in the cycle of a report
reuse_source_not_sticky := rtl/top/zru_ring_node.sv
reuse_fault_not_sticky := s/reuse <= (reuse & ~clear_reuse) | (report_sync & ~report_ack);/reuse <= report_sync \& ~report_ack;/
# a clear wins over a report in its cycle
reuse_source_clear_wins := rtl/top/zru_ring_node.sv
reuse_fault_clear_wins := s/reuse <= (reuse & ~clear_reuse) | (report_sync & ~report_ack);/reuse <= (reuse | (report_sync \& ~report_ack)) \& ~clear_reuse;/
# raw blocks are checked too
reuse_source_raw := rtl/tile/zru_reuse_check.sv
reuse_fault_raw := s/check <= c_valid & c_first & ~c_raw & |slot_match;/check <= c_valid \& c_first \& |slot_match;/
# the enable is ignored
reuse_source_enable_ignored := rtl/top/zru_reuse_collect.sv
reuse_fault_enable_ignored := s/mismatch <= enable & |flag;/mismatch <= |flag;/
# A free slot of the record's ID counts as a match. The IDs of slots never
# written are unknown, which the copy takes as no match, so that it fails on a
# check of the bit and not on an unknown read.
reuse_source_free_slot := rtl/tile/zru_reuse_check.sv
reuse_fault_free_slot := s/assign slot_match\[slot\] = id_match\[slot\] & |live\[c_store\]\[slot\];/assign slot_match[slot] = id_match[slot] === 1'b1;/
# a core reset clears the bit
reuse_source_core_reset_clears := rtl/top/zru_ring_node.sv
reuse_fault_core_reset_clears := s/reuse <= (reuse & ~clear_reuse) |/reuse <= (reuse \& ~clear_reuse \& rst_n) |/
# A ring reset leaves the bit as it is. The copy still resets the bit while
# it is unknown, at power-on.
reuse_source_ring_reset_keeps := rtl/top/zru_ring_node.sv
reuse_fault_ring_reset_keeps := s/^      reuse <= 1'b0;$$/      reuse <= \$$isunknown(reuse) ? 1'b0 : reuse;/

reuse_copy = $(REUSE_FAULT_DIR)/$(1)/$(notdir $(reuse_source_$(1)))
reuse_rtl = $(patsubst $(reuse_source_$(1)),$(call reuse_copy,$(1)),$(TOP_RTL))

# $(1) fault
define reuse_fault_copy
$(call reuse_copy,$(1)): $(reuse_source_$(1)) Makefile
	@mkdir -p $$(@D)
	sed "$$(reuse_fault_$(1))" $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^>')" = 1 \
		|| { echo "reuse faults: the copy $$@ does not change exactly one line of $$<"; exit 1; }
endef

$(foreach fault,$(REUSE_FAULTS),$(eval $(call reuse_fault_copy,$(fault))))

# $(1) name, $(2) RTL files, $(3) verdict that the run must give. The blank
# line ends the last command, so that calls can follow one another.
define reuse_run
	@mkdir -p $(REUSE_FAULT_DIR)/$(1)
	@echo "reuse faults: $(1)"
	@log=$(REUSE_FAULT_DIR)/$(1)/reuse.log; \
	timeout $(BENCH_TIMEOUT) $(call BENCH_SIM,$(2) $(REUSE_BENCH)) +test=reuse +lanes=$(RTL_LANES) \
		+period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; status=$$?; \
	if [ $(3) = PASS ]; then test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS"; \
	else grep -q "^BENCH FAIL" $$log; fi \
		|| { tail -5 $$log; echo "reuse faults: $(1) did not give BENCH $(3)"; exit 1; }; \
	awk '/^BENCH FAIL/ { print "  after: " step; print "  " last; exit } \
		{ if (last ~ /\] (case line [0-9]+|reuse): /) step = last; last = $$0 }' $$log

endef

.PHONY: reuse-faults
reuse-faults: $(TOP_RTL) $(REUSE_BENCH) $(wildcard model/*.svh tb/*.svh) tests/cases/reuse.txt \
		$(foreach fault,$(REUSE_FAULTS),$(call reuse_copy,$(fault)))
	$(call reuse_run,rtl,$(TOP_RTL),PASS)
	$(foreach fault,$(REUSE_FAULTS),$(call reuse_run,$(fault),$(call reuse_rtl,$(fault)),FAIL))
	@echo "reuse faults: PASS, the RTL passes and $(words $(REUSE_FAULTS)) fault copies fail"

# Power of the routed tile over the windows of three bench runs. Every tile
# of the top runs the routed netlist, and the nets of dut.u_tile_0 are dumped
# over the window that a first run of the same build printed.
POWER_DIR := $(CHECK_DIR)/power
POWER_RTL := $(PKG) $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.sv) $(wildcard rtl/top/*.sv))
POWER_FILES := $(POWER_RTL) $(CELL_MODELS) $(TILE_DIR)/final.v $(RAM_MODELS) model/zru_model.sv tb/zru_tb_pkg.sv \
	tb/zru_tb.sv
POWER_DEPS := $(POWER_FILES) $(wildcard model/*.svh tb/*.svh) scripts/power_activity.sv scripts/vcd_activity.py
window_workload := full
window_quarter := quarter
window_idle := idle
figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" {print $$3}' $(2))
power_args = +test=$* +period_ns=$(CLK_PERIOD_NS)
dump_args = $(power_args) +activity_from_ns=$$from +activity_to_ns=$$to +activity_vcd=$(@D)/$*.vcd

# The ratios are judged at SS, where the specification sets them, and shown
# at TT beside them. ASAP7 has one RC corner, so both read the same SPEF.
# $(1) corner, $(2) libraries, $(3) log
define tile_power
	@echo "power: zru_tile, $(TILE_DIR)/final.v with $(TILE_DIR)/final.spef, standard cells at $(1)"
	set -o pipefail; POWER_CORNER=$(1) POWER_LIBS="$(2)" POWER_NETLIST=$(TILE_DIR)/final.v \
		POWER_SPEF=$(TILE_DIR)/final.spef POWER_SDC=constraints/zru_tile.func.sdc POWER_PERIOD_NS=$(CLK_PERIOD_NS) \
		POWER_ACTIVITY="full $(POWER_DIR)/workload.activity quarter $(POWER_DIR)/quarter.activity idle $(POWER_DIR)/idle.activity" \
		timeout $(CHECK_TIMEOUT) $(STA) scripts/power_figures.tcl 2>&1 | tee $(3)
endef

power-figures: $(POWER_DIR)/workload.activity $(POWER_DIR)/quarter.activity $(POWER_DIR)/idle.activity \
		$(TILE_DIR)/final.v $(TILE_DIR)/final.spef constraints/zru_tile.func.sdc scripts/power_figures.tcl
	$(call tile_power,TT,$(TT_LIBS),$(POWER_DIR)/power_TT.log)
	$(call tile_power,SS,$(SLOW_LIBS),$(POWER_DIR)/power.log)

$(POWER_DIR)/%.activity: CHECK_INCLUDES := tb model
$(POWER_DIR)/%.activity: $(POWER_DEPS)
	@mkdir -p $(@D)
	@echo "power: +test=$* on the routed tile, for its $(window_$*) window"
	@timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,zru_tb,$(POWER_FILES),,$(power_args)) > $(@D)/$*.window.log 2>&1; \
		test "$$(tail -n 1 $(@D)/$*.window.log)" = "BENCH PASS" || { tail -5 $(@D)/$*.window.log; exit 1; }
	@from=$(call figure,$(window_$*)_start_ns,$(@D)/$*.window.log); \
		to=$(call figure,$(window_$*)_end_ns,$(@D)/$*.window.log); \
		test -n "$$from" && test -n "$$to" || { echo "power: no $(window_$*) window in $(@D)/$*.window.log"; exit 1; }; \
		echo "power: dumping $$from to $$to ns"; \
		timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,power_activity,$(POWER_FILES) scripts/power_activity.sv,,$(dump_args)) \
			> $(@D)/$*.dump.log 2>&1; \
		test "$$(tail -n 1 $(@D)/$*.dump.log)" = "BENCH PASS" || { tail -5 $(@D)/$*.dump.log; exit 1; }; \
		test "$(call figure,$(window_$*)_start_ns,$(@D)/$*.dump.log)" = "$$from" \
			|| { echo "power: the window moved between the two runs"; exit 1; }; \
		python3 scripts/vcd_activity.py $(@D)/$*.vcd --scope power_activity.bench.dut.u_tile_0 \
			--from-ns $$from --to-ns $$to --period-ns $(CLK_PERIOD_NS) --output $@

# Where the reuse check's power goes: release 1.4's routed tile and the
# ECO's, each with its own bench activity over the full-load window, cell by
# cell, and the capacitance of their nets. Release 1.4's activity comes from
# its own checkout, as make base built it.
POWER_DELTA_DIR := $(CHECK_DIR)/power_delta
$(BASE_SRC)/build/checks/power/workload.activity: $(BASE_TILE)/final.odb
	$(MAKE) -C $(BASE_SRC) build/checks/power/workload.activity
$(POWER_DELTA_DIR)/%.dump: $(TILE_DIR)/final.v scripts/power_tile_dump.tcl
	@mkdir -p $(@D)
	set -o pipefail; POWER_LIBS="$(TT_LIBS)" POWER_SDC=constraints/zru_tile.func.sdc \
		POWER_NETLIST=$(if $(filter base,$*),$(BASE_TILE),$(TILE_DIR))/final.v \
		POWER_SPEF=$(if $(filter base,$*),$(BASE_TILE),$(TILE_DIR))/final.spef \
		POWER_ACTIVITY=$(if $(filter base,$*),$(BASE_SRC)/build/checks/power,$(POWER_DIR))/workload.activity \
		POWER_DUMP=$@ timeout $(CHECK_TIMEOUT) $(STA) scripts/power_tile_dump.tcl 2>&1 | tee $(@D)/$*.log
$(POWER_DELTA_DIR)/base.dump: $(BASE_TILE)/final.odb $(BASE_SRC)/build/checks/power/workload.activity
$(POWER_DELTA_DIR)/eco.dump: $(TILE_DIR)/final.spef $(POWER_DIR)/workload.activity

.PHONY: power-delta
power-delta: $(POWER_DELTA_DIR)/base.dump $(POWER_DELTA_DIR)/eco.dump scripts/power_tile_delta.py
	set -o pipefail; python3 scripts/power_tile_delta.py \
		--base-dump $(POWER_DELTA_DIR)/base.dump --base-spef $(BASE_TILE)/final.spef \
		--eco-dump $(POWER_DELTA_DIR)/eco.dump --eco-spef $(TILE_DIR)/final.spef \
		--eco-netlist $(TILE_DIR)/final.v | tee $(POWER_DELTA_DIR)/delta.log

# Power of the whole unit over the same windows. The bench drives the routed
# top with the routed tile in every tile, so that the top's clock tree and
# hold buffers switch too, and every net of the top and of each tile is
# dumped. Each netlist takes its own parasitics, the tile's in every tile.
UNIT_POWER_DIR := $(CHECK_DIR)/power_unit
UNIT_POWER_FILES := $(PKG) $(CELL_MODELS) $(TILE_DIR)/final.v $(TOP_DIR)/final.v $(RAM_MODELS) model/zru_model.sv \
	tb/zru_tb_pkg.sv tb/zru_tb.sv
UNIT_POWER_DEPS := $(UNIT_POWER_FILES) $(wildcard model/*.svh tb/*.svh) scripts/power_unit_activity.sv \
	scripts/vcd_unit_activity.py
UNIT_POWER_ACTIVITY := $(addprefix $(UNIT_POWER_DIR)/,workload.activity quarter.activity idle.activity)
UNIT_POWER_WINDOWS := full $(UNIT_POWER_DIR)/workload.activity quarter $(UNIT_POWER_DIR)/quarter.activity \
	idle $(UNIT_POWER_DIR)/idle.activity
UNIT_POWER_TIMEOUT := 5400
TILE_INSTANCES := $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile))
UNIT_POWER_FIGURES := $(foreach window,full quarter idle,power_unit_$(window)_pins_pct power_unit_$(window)_rams_bus_pins_mw \
	$(foreach part,cells rams unit,$(foreach kind,internal switching leakage total,power_unit_$(window)_$(part)_$(kind)_mw))) \
	power_unit_quarter_pct power_unit_idle_pct power_unit_quarter_unit_pct power_unit_idle_unit_pct \
	power_unit_idle_rams_above_leakage_mw

# Standard cells at SS, where the ratios are judged. The RAMs have typical
# views only, so their figures stay estimates.
# $(1) top's parasitics, $(2) log, $(3) windows and their activity, $(4) figures
define unit_power
	@echo "power: zru, $(TOP_DIR)/final.v with $(1), and $(TILE_DIR)/final.v with $(TILE_DIR)/final.spef in every tile"
	@echo "power: standard cells at SS, RAMs estimated from their typical-only views"
	set -o pipefail; POWER_CORNER=SS POWER_LIBS="$(SLOW_LIBS)" POWER_RAM_LIBS="$(MACRO_LIBS)" \
		POWER_TOP_NETLIST=$(TOP_DIR)/final.v POWER_TOP_SPEF=$(1) \
		POWER_TILE_NETLIST=$(TILE_DIR)/final.v POWER_TILE_SPEF=$(TILE_DIR)/final.spef \
		POWER_SDC=constraints/zru.func.sdc POWER_PERIOD_NS=$(CLK_PERIOD_NS) POWER_THREADS=$(THREADS) \
		POWER_ACTIVITY="$(3)" timeout $(UNIT_POWER_TIMEOUT) $(STA) scripts/power_unit.tcl 2>&1 | tee $(2)
	@for name in $(4); do \
		value=$$(awk -v name=$$name '$$1 == "FIGURE" && $$2 == name {print $$3}' $(2)); \
		[[ "$$value" =~ ^-?[0-9]+(\.[0-9]+)?$$ ]] || { echo "power: $$name is missing or unreadable in $(2)"; exit 1; }; \
	done; \
	echo "power: $(words $(4)) figures read from $(2)"
endef

power-unit: $(UNIT_POWER_ACTIVITY) $(TOP_DIR)/final.spef $(TILE_DIR)/final.spef constraints/zru.func.sdc \
		scripts/power_unit.tcl
	$(call unit_power,$(TOP_DIR)/final.spef,$(UNIT_POWER_DIR)/power.log,$(UNIT_POWER_WINDOWS),$(UNIT_POWER_FIGURES))

# The same run with the top's wires estimated from its global routes, for
# development only while the top has no extracted parasitics
.PHONY: power-unit-estimated-top-wires
power-unit-estimated-top-wires: $(UNIT_POWER_ACTIVITY) $(UNIT_POWER_DIR)/zru_estimated.spef $(TILE_DIR)/final.spef \
		constraints/zru.func.sdc scripts/power_unit.tcl
	@echo "power: development run, with the top's wires estimated and not extracted"
	$(call unit_power,$(UNIT_POWER_DIR)/zru_estimated.spef,$(UNIT_POWER_DIR)/power_estimated.log,$(UNIT_POWER_WINDOWS),$(UNIT_POWER_FIGURES))

$(UNIT_POWER_DIR)/zru_estimated.spef: $(TOP_DIR)/final.odb scripts/power_unit_wires.tcl
	@mkdir -p $(@D)
	FLOW_MACRO_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
	FLOW_MACRO_LIBS="$(MACRO_LIBS) $(TOP_TILE_VIEWS)/zru_tile_SS.lib" ESTIMATE_DB=$< ESTIMATE_SPEF=$@ \
	$(PNR) -log $(@D)/zru_estimated.log scripts/power_unit_wires.tcl > /dev/null \
		|| { tail -20 $(@D)/zru_estimated.log; exit 1; }

# Activity of a bench run over its window, which a first run finds and a
# second dumps
define unit_activity
	@mkdir -p $(@D)
	@echo "power: +test=$* on the routed top and tiles, for its $(window_$*) window"
	@timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,zru_tb,$(UNIT_POWER_FILES),,$(power_args)) > $(@D)/$*.window.log 2>&1; \
		test "$$(tail -n 1 $(@D)/$*.window.log)" = "BENCH PASS" || { tail -5 $(@D)/$*.window.log; exit 1; }
	@from=$(call figure,$(window_$*)_start_ns,$(@D)/$*.window.log); \
		to=$(call figure,$(window_$*)_end_ns,$(@D)/$*.window.log); \
		test -n "$$from" && test -n "$$to" || { echo "power: no $(window_$*) window in $(@D)/$*.window.log"; exit 1; }; \
		echo "power: dumping $$from to $$to ns"; \
		timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,power_unit_activity,$(UNIT_POWER_FILES) \
			scripts/power_unit_activity.sv,,$(dump_args)) > $(@D)/$*.dump.log 2>&1; \
		test "$$(tail -n 1 $(@D)/$*.dump.log)" = "BENCH PASS" || { tail -5 $(@D)/$*.dump.log; exit 1; }; \
		test "$(call figure,$(window_$*)_start_ns,$(@D)/$*.dump.log)" = "$$from" \
			|| { echo "power: the window moved between the two runs"; exit 1; }; \
		python3 scripts/vcd_unit_activity.py $(@D)/$*.vcd --root power_unit_activity.bench.dut \
			$(addprefix --scope ,$(TILE_INSTANCES)) --from-ns $$from --to-ns $$to --period-ns $(CLK_PERIOD_NS) \
			--output $@
endef

$(UNIT_POWER_DIR)/%.activity: CHECK_INCLUDES := tb model
$(UNIT_POWER_DIR)/%.activity: $(UNIT_POWER_DEPS)
	$(unit_activity)

# Full load with the reuse check enabled, which the release must state
# beside power-unit's figures with the check at its reset value
UNIT_POWER_CHECK_DIR := $(CHECK_DIR)/power_unit_check
UNIT_POWER_CHECK_WINDOWS := check_full $(UNIT_POWER_CHECK_DIR)/workload.activity
UNIT_POWER_CHECK_FIGURES := $(addprefix power_unit_check_full_,pins_pct rams_bus_pins_mw \
	$(foreach part,cells rams unit,$(foreach kind,internal switching leakage total,$(part)_$(kind)_mw)))

.PHONY: power-unit-check
power-unit-check: $(UNIT_POWER_CHECK_DIR)/workload.activity $(TOP_DIR)/final.spef $(TILE_DIR)/final.spef \
		constraints/zru.func.sdc scripts/power_unit.tcl
	$(call unit_power,$(TOP_DIR)/final.spef,$(UNIT_POWER_CHECK_DIR)/power.log,$(UNIT_POWER_CHECK_WINDOWS),$(UNIT_POWER_CHECK_FIGURES))
	@echo "power: full load with the reuse check enabled," \
		"$(call figure,power_unit_check_full_cells_total_mw,$(UNIT_POWER_CHECK_DIR)/power.log) mW in the standard cells at SS," \
		"$(call figure,power_unit_check_full_unit_total_mw,$(UNIT_POWER_CHECK_DIR)/power.log) mW in the whole unit" \
		"with the RAMs' typical-only estimates"

$(UNIT_POWER_CHECK_DIR)/%.activity: CHECK_INCLUDES := tb model
$(UNIT_POWER_CHECK_DIR)/%.activity: power_args = +test=$* +period_ns=$(CLK_PERIOD_NS) +reuse_check
$(UNIT_POWER_CHECK_DIR)/%.activity: $(UNIT_POWER_DEPS)
	@echo "power: with +reuse_check, which enables the reuse check before the traffic"
	$(unit_activity)

# Power of the whole unit by group over the unit check's windows: the plane
# RAMs' reads and writes, the raw RAMs, the top's clock tree, the registers
# and logic of each top unit, the buffers that the layout adds, and the
# tiles. The groups must add up to the totals in the unit check's log, so
# make power-unit runs first.
power-groups: $(UNIT_POWER_ACTIVITY) $(TOP_DIR)/final.spef $(TILE_DIR)/final.spef constraints/zru.func.sdc \
		scripts/power_groups.tcl
	@echo "power groups: zru, $(TOP_DIR)/final.v with $(TOP_DIR)/final.spef, against $(UNIT_POWER_DIR)/power.log"
	set -o pipefail; POWER_CORNER=SS POWER_LIBS="$(SLOW_LIBS)" POWER_RAM_LIBS="$(MACRO_LIBS)" \
		POWER_TOP_NETLIST=$(TOP_DIR)/final.v POWER_TOP_SPEF=$(TOP_DIR)/final.spef \
		POWER_TILE_NETLIST=$(TILE_DIR)/final.v POWER_TILE_SPEF=$(TILE_DIR)/final.spef \
		POWER_SDC=constraints/zru.func.sdc POWER_PERIOD_NS=$(CLK_PERIOD_NS) POWER_THREADS=$(THREADS) \
		POWER_ACTIVITY="full $(UNIT_POWER_DIR)/workload.activity quarter $(UNIT_POWER_DIR)/quarter.activity idle $(UNIT_POWER_DIR)/idle.activity" \
		POWER_UNIT_LOG=$(UNIT_POWER_DIR)/power.log \
		timeout $(UNIT_POWER_TIMEOUT) $(STA) scripts/power_groups.tcl 2>&1 | tee $(UNIT_POWER_DIR)/groups.log

# Plane-table and register counts of the RTL over the same windows: reads,
# reads whose plane ID was read lately with no write since, forwards,
# writes and writes of unchanged coefficients, and for each top unit its
# flops, the clock edges that reach them and the edges after which they
# hold their value. A first bench run finds the window, as for the power
# checks, and a second counts over it.
COUNTS_DIR := $(CHECK_DIR)/power_counts
COUNTS_TESTS := workload quarter idle
COUNTS_FILES := $(TOP_RTL) $(RAM_MODELS) sim/models/ICGx1_ASAP7_75t_R.v model/zru_model.sv tb/zru_tb_pkg.sv \
	tb/zru_tb.sv
COUNTS_LOGS := $(foreach test,$(COUNTS_TESTS),$(COUNTS_DIR)/$(test).log)
counts_window_args = $(power_args) +counts_from_ns=$$from +counts_to_ns=$$to

.PHONY: power-groups power-counts
power-counts: $(COUNTS_LOGS) scripts/power_counts.py
	set -o pipefail; python3 scripts/power_counts.py \
		$(foreach test,$(COUNTS_TESTS),$(window_$(test))=$(COUNTS_DIR)/$(test).log) | tee $(COUNTS_DIR)/counts.log
	python3 scripts/power_counts.py --groups \
		$(foreach test,$(COUNTS_TESTS),$(window_$(test))=$(COUNTS_DIR)/$(test).log) > $(COUNTS_DIR)/groups.log
	@echo "power counts: every register group in $(COUNTS_DIR)/groups.log"

$(COUNTS_LOGS): CHECK_INCLUDES := tb model
$(COUNTS_LOGS): $(COUNTS_DIR)/%.log: $(COUNTS_FILES) $(wildcard model/*.svh tb/*.svh) scripts/power_counts.sv
	@mkdir -p $(@D)
	@echo "power counts: +test=$* on the RTL, for its $(window_$*) window"
	@timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,zru_tb,$(COUNTS_FILES),,$(power_args)) > $(@D)/$*.window.log 2>&1; \
		test "$$(tail -n 1 $(@D)/$*.window.log)" = "BENCH PASS" || { tail -5 $(@D)/$*.window.log; exit 1; }
	@from=$(call figure,$(window_$*)_start_ns,$(@D)/$*.window.log); \
		to=$(call figure,$(window_$*)_end_ns,$(@D)/$*.window.log); \
		test -n "$$from" && test -n "$$to" || { echo "power counts: no $(window_$*) window in $(@D)/$*.window.log"; exit 1; }; \
		echo "power counts: counting from $$from to $$to ns"; \
		timeout $(CHECK_TIMEOUT) $(call CHECK_SIM,power_counts,$(COUNTS_FILES) scripts/power_counts.sv,,$(counts_window_args)) \
			> $(@D)/$*.run.log 2>&1; \
		test "$$(tail -n 1 $(@D)/$*.run.log)" = "BENCH PASS" || { tail -5 $(@D)/$*.run.log; exit 1; }; \
		test "$(call figure,$(window_$*)_start_ns,$(@D)/$*.run.log)" = "$$from" \
			|| { echo "power counts: the window moved between the two runs"; exit 1; }; \
		cp $(@D)/$*.run.log $@

# SLVT share of each level, with the cell counts of synthesis's report
slvt-share: $(TILE_DIR)/final.v $(TOP_DIR)/final.v scripts/check_slvt.tcl scripts/cell_report.tcl
	REPORT_NETLIST=$(TILE_DIR)/final.v REPORT_TOP=zru_tile REPORT_LIBS= REPORT_MACROS="$(MACROS)" \
		$(STA) scripts/check_slvt.tcl
	REPORT_NETLIST=$(TOP_DIR)/final.v REPORT_TOP=zru REPORT_LIBS="$(MACRO_LIBS)" REPORT_MACROS="$(MACROS)" \
		$(STA) scripts/check_slvt.tcl

# Outline, utilization, channels and cell counts of both levels: the
# floorplan checks at the floorplan and after placement, and the cell report
# of each level's last DEF. After the tile's ECO, its floorplan and
# placement are release 1.4's, whose build holds their DEFs.
TILE_PLACED_DIR := $(if $(filter %/reuse.odb,$(TILE_ROUTED)),$(BASE_TILE),$(TILE_DIR))
TOP_PLACED_DIR := $(TOP_DIR)
size-report: $(TILE_PLACED_DIR)/pins.def $(TILE_PLACED_DIR)/place.def $(TILE_DIR)/final.def $(TOP_PLACED_DIR)/pins.def \
		$(TOP_PLACED_DIR)/place.def scripts/check_floorplan.tcl scripts/check_floorplan_top.tcl scripts/cell_report.tcl
	CHECK_STAGE=floorplan CHECK_DEF=$(TILE_PLACED_DIR)/pins.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(TILE_PLACED_DIR)/place.def $(OPENROAD) scripts/check_floorplan.tcl
	REPORT_DEF=$(TILE_DIR)/final.def REPORT_LIBS= REPORT_MACROS="$(MACROS)" $(OPENROAD) scripts/cell_report.tcl
	CHECK_STAGE=floorplan CHECK_DEF=$(TOP_PLACED_DIR)/pins.def CHECK_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
		$(OPENROAD) scripts/check_floorplan_top.tcl
	CHECK_STAGE=placed CHECK_DEF=$(TOP_PLACED_DIR)/place.def CHECK_LEFS="$(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" \
		$(OPENROAD) scripts/check_floorplan_top.tcl
	REPORT_DEF=$(TOP_PLACED_DIR)/place.def REPORT_LIBS="$(MACRO_LIBS)" REPORT_MACROS="$(MACROS)" \
		CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(TOP_TILE_VIEWS)/zru_tile.lef" $(OPENROAD) scripts/cell_report.tcl

# Testbench runs outside sign-off

# Every entry of the bench's run list in design.json runs in the simulator:
# bench-sim on the RTL as it stands, bench-lanes on copies of the RTL whose
# tile has another lane count. Each run gets +lanes with the tile's lane
# count, so that the bench takes its throughput figure against that peak.
include tools/sim.mk

BENCH_DIR := build/bench
BENCH_JOBS ?= 2
BENCH_TIMEOUT := 600
BENCH_FILES := $(TOP_RTL) $(RAM_MODELS) sim/models/ICGx1_ASAP7_75t_R.v model/zru_model.sv tb/zru_tb_pkg.sv \
	tb/zru_tb.sv
BENCH_DEPS := $(BENCH_FILES) $(wildcard model/*.svh tb/*.svh) tests/cases/hazards.txt design.json \
	scripts/bench_lanes.py
RTL_LANES := $(shell sed -n 's/^  parameter int LANES = \([0-9]\)$$/\1/p' rtl/tile/zru_tile.sv)
LANES_ACCEPTED := 3 4 5
LANES_COUNTS := 3 5
LANES_TARGETS := $(addprefix bench-lanes-,$(LANES_ACCEPTED))
LANES_SUMMARY := $(BENCH_DIR)/lanes.txt

.PHONY: bench-sim bench-lanes $(LANES_TARGETS)

# $(1) lane count, $(2) files, $(3) folder
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(3)
	python3 scripts/bench_lanes.py --design design.json --lanes $(1) --period-ns $(CLK_PERIOD_NS) \
		--out $(BENCH_DIR)/$(3) --jobs $(BENCH_JOBS) --timeout $(BENCH_TIMEOUT) -- $(call BENCH_SIM,$(2))
endef

bench-sim: $(BENCH_DEPS)
	$(call bench_runs,$(RTL_LANES),$(BENCH_FILES),rtl)

# Copy the tile with its default lane count changed, and check that the
# copy differs from the RTL in that one line
$(foreach lanes,$(LANES_ACCEPTED),$(BENCH_DIR)/lanes$(lanes)/zru_tile.sv): $(BENCH_DIR)/lanes%/zru_tile.sv: \
		rtl/tile/zru_tile.sv
	@mkdir -p $(@D)
	sed 's/^  parameter int LANES = [0-9]$$/  parameter int LANES = $*/' $< > $@
	@test "$$(grep -c '^  parameter int LANES = $*$$' $@)" = 1 && test "$$(diff $< $@ | grep -c '^>')" -le 1 \
		|| { echo "bench lanes $*: the copy $@ does not set LANES to $* in one line"; exit 1; }

$(LANES_TARGETS): bench-lanes-%: $(BENCH_DIR)/lanes%/zru_tile.sv $(BENCH_DEPS)
	$(call bench_runs,$*,$(patsubst rtl/tile/zru_tile.sv,$<,$(BENCH_FILES)),lanes$*)

# Run each lane count even when another fails, then gather the verdicts.
# A lane count that left no results has failed.
bench-lanes:
	@mkdir -p $(BENCH_DIR)
	@rm -f $(LANES_SUMMARY) $(foreach lanes,$(LANES_COUNTS),$(BENCH_DIR)/lanes$(lanes)/results.txt)
	@status=0; \
	for lanes in $(LANES_COUNTS); do \
		$(MAKE) --no-print-directory bench-lanes-$$lanes || status=1; \
		cat $(BENCH_DIR)/lanes$$lanes/results.txt >> $(LANES_SUMMARY) \
			|| { echo "bench lanes $$lanes: FAIL, no results" >> $(LANES_SUMMARY); status=1; }; \
	done; \
	grep -h -e "throughput" -e "runs passed" -e "FAIL" -e "PASS$$" $(LANES_SUMMARY); \
	echo "bench lanes: summary in $(LANES_SUMMARY)"; \
	exit $$status

# Hand-off views

# Every view of both levels, collected in build/handoff with a folder for
# each level. ASAP7 has only one RC corner: its one extraction rules file,
# rcx_patterns.rules, holds a single set of rules. Each level therefore has
# one SPEF, which serves the SS, TT and FF corners alike and is named
# *_all_corners.spef.
TOP_VIEWS := $(TOP_DIR)/views
MODES := func shift
handoff = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),$(2))
handoff_sdcs = $(call handoff,$(1),$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),.$(mode).$(corner).sdc)))
handoff_views = $(call handoff,$(1),.gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) .v _all_corners.spef) \
	$(call handoff_sdcs,$(1))

.PHONY: views top-views

# The views also draw the README's picture of the routed top again
views: $(call handoff_views,zru_tile) $(call handoff_views,zru) doc/images/zru.png
	@echo "views: every view of both levels is in $(HANDOFF_DIR)"

# Top views, one session a corner, each with the tile's view of its corner.
# The slow session also writes the abstract and the parasitics.
top-views: $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/zru_$(corner).lib) $(TOP_VIEWS)/zru.lef $(TOP_VIEWS)/zru.spef

$(TOP_VIEWS)/zru.views.sdc: constraints/zru.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(TOP_VIEWS)/zru_%.lib: $(TOP_DIR)/final.odb $(TILE_VIEWS)/zru_tile_%.lib $(TOP_VIEWS)/zru.views.sdc \
		flow/top/settings.tcl flow/top/views.tcl
	@mkdir -p $(TOP_DIR)/logs
	@echo "views: zru $*"
	FLOW_RESULTS=$(TOP_DIR) FLOW_SDC=constraints/zru.func.sdc VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEWS)/zru.views.sdc \
	VIEW_LIBS="$(call corner_libs,$*) $(MACRO_LIBS) $(TILE_VIEWS)/zru_tile_$*.lib" \
	$(PNR) -log $(TOP_DIR)/logs/views_$*.log flow/top/views.tcl > /dev/null \
		|| { tail -5 $(TOP_DIR)/logs/views_$*.log; exit 1; }
$(TOP_VIEWS)/zru.lef $(TOP_VIEWS)/zru.spef: $(TOP_VIEWS)/zru_SS.lib
	@test -f $@

# Copies under the hand-off names
define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

$(call handoff,zru_tile,.gds .lef _SS.lib _TT.lib _FF.lib .v): $(HANDOFF_DIR)/zru_tile/%: $(TILE_VIEWS)/%
	$(copy_view)
$(HANDOFF_DIR)/zru_tile/zru_tile_all_corners.spef: $(TILE_VIEWS)/zru_tile.spef
	$(copy_view)
$(call handoff,zru,.lef _SS.lib _TT.lib _FF.lib): $(HANDOFF_DIR)/zru/%: $(TOP_VIEWS)/%
	$(copy_view)
$(HANDOFF_DIR)/zru/zru_all_corners.spef: $(TOP_VIEWS)/zru.spef
	$(copy_view)
$(HANDOFF_DIR)/zru/zru.gds: $(TOP_GDS)
	$(copy_view)
$(HANDOFF_DIR)/zru/zru.v: $(TOP_DIR)/final.v
	$(copy_view)

# Constraints of each mode at each corner with every number resolved,
# because the project's constraints source a procedure of the sign-off
# command, which an integrator does not have. Each corner has a session and
# a file of its own, because that procedure counts the port budgets from the
# register nearest the mean clock arrival of the corner that it times, and
# the register differs between corners.

# $(1) level, $(2) results, $(3) corner, $(4) parasitics
define handoff_sdc
	@mkdir -p $(@D) $(2)/logs
	@echo "views: $(1) $* constraints at $(3)"
	SDC_DB=$(2)/final.odb SDC_CORNER=$(3) SDC_LIBS="$(call corner_libs,$(3)) $(call level_libs_$(1),$(3))" \
	SDC_SPEF=$(4) SDC_SOURCE=constraints/$(1).$*.sdc SDC_OUT=$@ \
	$(PNR) -log $(2)/logs/sdc_$*_$(3).log flow/handoff_sdc.tcl > /dev/null \
		|| { tail -5 $(2)/logs/sdc_$*_$(3).log; exit 1; }
endef

# $(1) corner
define handoff_sdc_rules
$(HANDOFF_DIR)/zru_tile/zru_tile.%.$(1).sdc: $(TILE_DIR)/final.odb $(TILE_VIEWS)/zru_tile.spef \
		constraints/zru_tile.%.sdc flow/handoff_sdc.tcl
	$$(call handoff_sdc,zru_tile,$(TILE_DIR),$(1),$(TILE_VIEWS)/zru_tile.spef)
$(HANDOFF_DIR)/zru/zru.%.$(1).sdc: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TILE_VIEWS)/zru_tile_$(1).lib \
		constraints/zru.%.sdc flow/handoff_sdc.tcl
	$$(call handoff_sdc,zru,$(TOP_DIR),$(1),$(TOP_DIR)/final.spef)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc_rules,$(corner))))

.PHONY: handoff-sdc
handoff-sdc: $(call handoff_sdcs,zru_tile) $(call handoff_sdcs,zru)

# Checks of the hand-off views: the LEF against the GDS, the netlist's and
# the Liberty views' ports, each Liberty view against the routed layout's
# timing at its corner, and the SPEF and SDC read back on the netlist in
# fresh sessions. Run make -k check-views to see every verdict.

VIEW_CHECK_DIR := $(CHECK_DIR)/views
PYTHON_EXE ?= python3
VIEW_LEVELS := zru_tile zru
VIEW_KINDS := lef liberty spef sdc
VIEW_CHECKS := $(foreach level,$(VIEW_LEVELS),$(foreach kind,$(VIEW_KINDS),check-$(kind)-$(level)))

# Libraries beside a corner's cells: $(1) corner
level_libs_zru_tile =
level_libs_zru = $(MACRO_LIBS) $(TILE_VIEWS)/zru_tile_$(1).lib
view_libs = $(call handoff,$(1),$(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

# Tolerance in ps. The late clock-to-output is the value furthest off, by
# up to 0.43 ps on the tile.
LIBERTY_TOLERANCE := 2

# The timing model drops the set_max_delay bounds of the resets and of
# scan_en into ring_clk and times those ports against the clock edge, so
# the comparison leaves them out
LIBERTY_SKIP_zru := rst_n ring_rst_n scan_en

.PHONY: check-views $(VIEW_CHECKS)

check-views: $(VIEW_CHECKS)
	@echo "check views: all passed"

$(TILE_VIEWS)/zru_tile.views.sdc: $(TILE_VIEWS)/zru_tile_SS.lib
	@test -f $@

# $(1) level
define check_lef
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "check views: $(1) LEF"
	set -o pipefail; $(PYTHON_EXE) scripts/check_lef.py --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
		--gds $(HANDOFF_DIR)/$(1)/$(1).gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --netlist $(HANDOFF_DIR)/$(1)/$(1).v \
		--liberty $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
		| tee $(VIEW_CHECK_DIR)/$(1)_lef.log
endef

# $(1) level, $(2) results, $(3) constraints that the views were written
# with, $(4) corner
define check_liberty
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "check views: $(1) Liberty at $(4)"
	python3 scripts/check_liberty.py ports $(HANDOFF_DIR)/$(1)/$(1)_$(4).lib --ports $(VIEW_CHECK_DIR)/$(1)_$(4).ports \
		$(if $(LIBERTY_SKIP_$(1)),--skip $(LIBERTY_SKIP_$(1)))
	CHECK_CORNER=$(4) CHECK_DB=$(2)/final.odb CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_all_corners.spef CHECK_SDC=$(3) \
	CHECK_LIBS="$(call corner_libs,$(4)) $(call level_libs_$(1),$(4))" CHECK_PORTS=$(VIEW_CHECK_DIR)/$(1)_$(4).ports \
	CHECK_OUT=$(VIEW_CHECK_DIR)/$(1)_$(4).timed \
	timeout $(CHECK_TIMEOUT) $(PNR) -log $(VIEW_CHECK_DIR)/$(1)_$(4).log scripts/liberty_reference.tcl > /dev/null \
		|| { tail -5 $(VIEW_CHECK_DIR)/$(1)_$(4).log; exit 1; }
	python3 scripts/check_liberty.py compare $(HANDOFF_DIR)/$(1)/$(1)_$(4).lib $(VIEW_CHECK_DIR)/$(1)_$(4).timed \
		--tolerance $(LIBERTY_TOLERANCE)
endef

# $(1) level
define check_spef
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "check views: $(1) SPEF"
	CHECK_LIBS="$(SLOW_LIBS) $(call level_libs_$(1),SS)" CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_TOP=$(1) \
	CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_all_corners.spef \
	timeout $(CHECK_TIMEOUT) $(STA) scripts/check_spef.tcl > $(VIEW_CHECK_DIR)/$(1)_spef.log 2>&1 \
		|| { grep -v "^Warning 1212" $(VIEW_CHECK_DIR)/$(1)_spef.log | tail -10; exit 1; }
	@grep "^spef check" $(VIEW_CHECK_DIR)/$(1)_spef.log
endef

# $(1) level, $(2) mode, $(3) corner of the hand-off file, or project,
# $(4) constraints, $(5) corner of the libraries. The blank line ends the
# last command, so that several calls can follow one another in a foreach.
define read_sdc_back
	CHECK_LIBS="$(call corner_libs,$(5)) $(call level_libs_$(1),$(5))" CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	CHECK_TOP=$(1) CHECK_SDC=$(4) CHECK_OUT=$(VIEW_CHECK_DIR)/$(1).$(2).$(3).sdc \
	CHECK_ALONE=$(if $(filter project,$(3)),0,1) CHECK_CORNER=$(filter-out project,$(3)) \
	timeout $(CHECK_TIMEOUT) $(STA) scripts/check_sdc.tcl > $(VIEW_CHECK_DIR)/$(1)_$(2)_$(3).log 2>&1 \
		|| { grep -v "^Warning 1212" $(VIEW_CHECK_DIR)/$(1)_$(2)_$(3).log | tail -10; exit 1; }
	@grep "^sdc check" $(VIEW_CHECK_DIR)/$(1)_$(2)_$(3).log

endef

# Each corner's file of a mode must read alone with that corner's libraries,
# and hold the project's constraints apart from the register that each
# session takes for the mean clock arrival. The project's constraints hold
# no number that changes with the corner, so they are read once, at SS.
# $(1) level, $(2) mode
define check_sdc
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "check views: $(1) $(2) SDC"
	$(call read_sdc_back,$(1),$(2),project,constraints/$(1).$(2).sdc,SS)
	$(foreach corner,$(VIEW_CORNERS),$(call read_sdc_back,$(1),$(2),$(corner),$(call handoff,$(1),.$(2).$(corner).sdc),$(corner)))
	python3 scripts/compare_sdc.py --project $(VIEW_CHECK_DIR)/$(1).$(2).project.sdc \
		$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/$(1).$(2).$(corner).sdc)
endef

check-lef-zru_tile: $(call handoff,zru_tile,.lef .gds .v) $(call view_libs,zru_tile) scripts/check_lef.py \
		scripts/check_liberty.py
	$(call check_lef,zru_tile)
check-lef-zru: $(call handoff,zru,.lef .gds .v) $(call view_libs,zru) scripts/check_lef.py scripts/check_liberty.py
	$(call check_lef,zru)

check-liberty-zru_tile: $(call view_libs,zru_tile) $(call handoff,zru_tile,_all_corners.spef) $(TILE_DIR)/final.odb \
		$(TILE_VIEWS)/zru_tile.views.sdc scripts/check_liberty.py scripts/liberty_reference.tcl
	$(call check_liberty,zru_tile,$(TILE_DIR),$(TILE_VIEWS)/zru_tile.views.sdc,SS)
	$(call check_liberty,zru_tile,$(TILE_DIR),$(TILE_VIEWS)/zru_tile.views.sdc,TT)
	$(call check_liberty,zru_tile,$(TILE_DIR),$(TILE_VIEWS)/zru_tile.views.sdc,FF)
check-liberty-zru: $(call view_libs,zru) $(call handoff,zru,_all_corners.spef) $(TOP_DIR)/final.odb \
		$(TOP_VIEWS)/zru.views.sdc scripts/check_liberty.py scripts/liberty_reference.tcl
	$(call check_liberty,zru,$(TOP_DIR),$(TOP_VIEWS)/zru.views.sdc,SS)
	$(call check_liberty,zru,$(TOP_DIR),$(TOP_VIEWS)/zru.views.sdc,TT)
	$(call check_liberty,zru,$(TOP_DIR),$(TOP_VIEWS)/zru.views.sdc,FF)

check-spef-zru_tile: $(call handoff,zru_tile,.v _all_corners.spef) scripts/check_spef.tcl
	$(call check_spef,zru_tile)
check-spef-zru: $(call handoff,zru,.v _all_corners.spef) $(TILE_VIEWS)/zru_tile_SS.lib scripts/check_spef.tcl
	$(call check_spef,zru)

check-sdc-zru_tile: $(call handoff,zru_tile,.v) $(call handoff_sdcs,zru_tile) constraints/zru_tile.func.sdc \
		constraints/zru_tile.shift.sdc scripts/check_sdc.tcl scripts/compare_sdc.py
	$(call check_sdc,zru_tile,func)
	$(call check_sdc,zru_tile,shift)
check-sdc-zru: $(call handoff,zru,.v) $(call handoff_sdcs,zru) \
		$(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/zru_tile_$(corner).lib) constraints/zru.func.sdc \
		constraints/zru.shift.sdc scripts/check_sdc.tcl scripts/compare_sdc.py
	$(call check_sdc,zru,func)
	$(call check_sdc,zru,shift)

# Continuous integration: the testbench, its coverage and its mutants on the
# frozen RTL, the link input's directed cases, the bound assertions and the
# four-state reset check of the top's RTL, the tile through placement with its equivalence and floorplan
# checks, and early sign-off of both levels. The top is judged on its floorplan after the scan
# swap, with the tile's placement-grade views, since its exceptions on the
# scan enable match paths only once the scan flops stand. Its floorplan
# check runs on the same database.
.PHONY: ci ci-function
ci: ci-function ci-flow
	$(MAKE) early-tile EARLY_TILE_DEF=$(TILE_DIR)/gplace.def
	$(MAKE) top-views-placed
	$(MAKE) $(TOP_DIR)/scan.def TOP_TILE_VIEWS=$(PLACED_VIEWS)
	$(MAKE) check-floorplan-top-scan TOP_TILE_VIEWS=$(PLACED_VIEWS)
	$(MAKE) early-top EARLY_TOP_DEF=$(TOP_DIR)/scan.def TOP_TILE_VIEWS=$(PLACED_VIEWS)

ci-function:
	signoff run signoff/zru.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_zru
	signoff run signoff/zru_tile.toml --only lock,design,bench,coverage --out build/signoff_ci_tile
	$(MAKE) link-tests drain-tests bound-assertions x-reset-top x-reset-fault

# Release: every level from a clean checkout to GDS, the sign-off command on
# each, and the own checks. Every step runs even when an earlier one fails,
# so that each miss is reported, and the target fails if any step did.
.PHONY: signoff
# The tile's sign-off runs beside the top's layout, and the top's sign-off
# beside flat timing and the own checks, two jobs at a time
signoff:
	@failed=""; \
	for step in "signoff-tile top-gds" "signoff-top flat-timing own-checks"; do \
		echo "signoff: make $$step"; \
		$(MAKE) -k -j2 $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
