# layout stages, floorplan to placement, run with laypnr
#
#   make -f tools/pnr.mk pnr            both levels, the tile first
#   make -f tools/pnr.mk pnr-tile       floorplan, power grid, scan, placement, tree, routing, GDS, views
#   make -f tools/pnr.mk handoff-tile   netlist, SPEF, SDC, LEF, Liberty, GDS and chains of the tile in one folder
#   make -f tools/pnr.mk pnr-cluster    floorplan, power grid, scan and placement of the top, on the tile's views
#   make -f tools/pnr.mk pnr-cluster-final  the top's tree, routing and final database
#   make -f tools/pnr.mk pnr-cluster-views  LEF and Liberty of the top
#   make -f tools/pnr.mk handoff-cluster    the top's views with the tile's hand-off in one folder
#   make -f tools/pnr.mk pnr-check      floorplan and scan targets on both placed levels
#   make -f tools/pnr.mk pnr-images     layout pictures in doc/images
#
# A stage reruns only when the content of one of its inputs changed: each input is seen through a
# stamp that holds its checksum and is rewritten only when that checksum changes.

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PNR_TOOL ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit

TILE_NETLIST ?= build/sju_tile/synth/netlist.v
TILE_SDC ?= constraints/sju_tile/func.sdc
TILE_PNR ?= build/sju_tile/pnr
TILE_VIEWS ?= build/sju_tile/abstract
CLUSTER_NETLIST ?= build/sju_cluster/synth/netlist.v
CLUSTER_SDC ?= constraints/sju_cluster/func.sdc
CLUSTER_PNR ?= build/sju_cluster/pnr
CLUSTER_VIEWS ?= build/sju_cluster/abstract
PNR_STAMPS ?= build/pnr_stamps
PNR_CORNERS = slow typical fast

pnr_stamp = $(addprefix $(PNR_STAMPS)/,$(addsuffix .sha,$(1)))

$(PNR_STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE
FORCE:

# DESIGN NETLIST SDC PNR_DIR STAGE [CORNER] [VIEWS]
define pnr_stage
	@mkdir -p $(4)
	@echo "layout: $(1) $(5) $(6)"
	@cd $(PNR_ROOT) && DESIGN=$(1) NETLIST=$(2) SDC=$(3) PNR_DIR=$(4) TILE_VIEWS=$(TILE_VIEWS) \
	  $(if $(7),ABSTRACT_DIR=$(7)) CORNER=$(if $(6),$(6),slow) \
	  $(PNR_RUN) -log $(4)/$(5)$(if $(6),_$(6)).log flow/$(5).tcl > /dev/null \
	  || { tail -n 30 $(4)/$(5)$(if $(6),_$(6)).log; exit 1; }
endef

# tile
TILE_INPUTS = flow/common.tcl flow/settings/sju_tile.tcl $(TILE_NETLIST) $(TILE_SDC)

$(TILE_PNR)/floorplan.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/floorplan_tile.tcl)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),floorplan_tile)

$(TILE_PNR)/pdn.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/pdn_tile.tcl $(TILE_PNR)/floorplan.odb)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),pdn_tile)

$(TILE_PNR)/scan.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/scan.tcl $(TILE_PNR)/pdn.odb)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),scan)

$(TILE_PNR)/place.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/place.tcl $(TILE_PNR)/scan.odb)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),place)

# laypnr's tree builder spends skew on timing unless bounded: 30 ps of skew, 50 ps at the registers
$(TILE_PNR)/cts.odb: export TREE_OPTIONS = -max_skew 30 -max_slew 50
$(TILE_PNR)/cts.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/cts.tcl $(TILE_PNR)/place.odb)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),cts)

$(TILE_PNR)/route.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/route.tcl $(TILE_PNR)/cts.odb)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),route)

# repair on the routed layout at both corners, then setup at the slow corner alone; each passes a layout
# that meets its targets on unchanged; TILE_ROUTED=route leaves both out
TILE_ROUTED ?= eco_setup

$(TILE_PNR)/eco.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/eco.tcl $(TILE_PNR)/route.odb)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),eco)

$(TILE_PNR)/eco_setup.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/eco_setup.tcl $(TILE_PNR)/eco.odb)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),eco_setup)

$(TILE_PNR)/final.odb: export ROUTED_STAGE = $(TILE_ROUTED)
$(TILE_PNR)/final.odb: $(call pnr_stamp,$(TILE_INPUTS) flow/finish.tcl $(TILE_PNR)/$(TILE_ROUTED).odb)
	$(call pnr_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),finish)

$(TILE_PNR)/final.def $(TILE_PNR)/final.v $(addprefix $(TILE_PNR)/final_,slow.spef typical.spef fast.spef): \
  $(TILE_PNR)/final.odb

TILE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
TILE_GDS_ARGS = --tech $(TILE_PLATFORM)/KLayout/asap7.lyt --lef $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,--lef $(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef \
  --gds $(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(TILE_PNR)/final.gds: $(call pnr_stamp,$(TILE_PNR)/final.def scripts/gds_merge.py)
	cd $(PNR_ROOT) && $(TILE_PYTHON) scripts/gds_merge.py --def $(TILE_PNR)/final.def $(TILE_GDS_ARGS) \
	  --out $@ > $(TILE_PNR)/gds.log 2>&1 || { cat $(TILE_PNR)/gds.log; exit 1; }

# the top streams each tile from its own GDS; the SRAMs have no layout and stay black boxes
CLUSTER_GDS_ARGS = $(TILE_GDS_ARGS) --lef $(TILE_PLATFORM)/lef/fakeram_256x128.lef --lef $(TILE_VIEWS)/sju_tile.lef \
  --gds $(TILE_PNR)/final.gds --black-box fakeram_256x128

$(CLUSTER_PNR)/final.gds: $(call pnr_stamp,$(CLUSTER_PNR)/final.def $(TILE_PNR)/final.gds scripts/gds_merge.py)
	cd $(PNR_ROOT) && $(TILE_PYTHON) scripts/gds_merge.py --def $(CLUSTER_PNR)/final.def $(CLUSTER_GDS_ARGS) \
	  --out $@ > $(CLUSTER_PNR)/gds.log 2>&1 || { cat $(CLUSTER_PNR)/gds.log; exit 1; }

# one session a corner, so that each view keeps its own clock-to-output; its log goes beside the views, since
# the layout folder may be shared with a sign-off run
# DESIGN NETLIST SDC PNR_DIR CORNER VIEWS [ENVIRONMENT]
define view_stage
	@mkdir -p $(6)
	@echo "views: $(1) $(5)"
	@cd $(PNR_ROOT) && DESIGN=$(1) NETLIST=$(2) SDC=$(3) PNR_DIR=$(4) TILE_VIEWS=$(TILE_VIEWS) ABSTRACT_DIR=$(6) \
	  CORNER=$(5) $(7) $(PNR_RUN) -log $(6)/abstract_$(5).log flow/abstract.tcl > /dev/null \
	  || { tail -n 30 $(6)/abstract_$(5).log; exit 1; }
endef

TILE_VIEW_INPUTS = $(call pnr_stamp,$(TILE_INPUTS) flow/abstract.tcl $(TILE_PNR)/final.odb)

$(TILE_VIEWS)/sju_tile_slow.lib: $(TILE_VIEW_INPUTS) $(call pnr_stamp,$(TILE_PNR)/final_slow.spef)
	$(call view_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),slow,$(TILE_VIEWS))

$(TILE_VIEWS)/sju_tile.lef: $(TILE_VIEWS)/sju_tile_slow.lib

$(TILE_VIEWS)/sju_tile_typical.lib: $(TILE_VIEW_INPUTS) $(call pnr_stamp,$(TILE_PNR)/final_typical.spef)
	$(call view_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),typical,$(TILE_VIEWS))

$(TILE_VIEWS)/sju_tile_fast.lib: $(TILE_VIEW_INPUTS) $(call pnr_stamp,$(TILE_PNR)/final_fast.spef)
	$(call view_stage,sju_tile,$(TILE_NETLIST),$(TILE_SDC),$(TILE_PNR),fast,$(TILE_VIEWS))

TILE_VIEW_FILES = $(TILE_VIEWS)/sju_tile.lef $(addprefix $(TILE_VIEWS)/sju_tile_,slow.lib typical.lib fast.lib)

.PHONY: pnr-tile
pnr-tile: $(TILE_PNR)/final.gds $(TILE_VIEW_FILES)

# chain definitions, traced in a level's final layout
# LEVEL DEF FOLDER LEFS
define trace_chains
	@mkdir -p $(3)
	@echo "chains: $(1)"
	@cd $(PNR_ROOT) && LEVEL=$(1) CHAIN_DIR=$(3) CHAIN_DEF=$(2) CHAIN_LEFS="$(4)" \
	  openroad -threads $(PNR_THREADS) -no_splash -exit flow/write_chains.tcl > $(3)/write_chains.log 2>&1 \
	  || { tail -n 30 $(3)/write_chains.log; exit 1; }
endef

TILE_CHAINS ?= build/sju_tile/chains

$(TILE_CHAINS)/chains.json: $(call pnr_stamp,flow/write_chains.tcl $(TILE_PNR)/final.def)
	$(call trace_chains,sju_tile,$(TILE_PNR)/final.def,$(TILE_CHAINS),)

# Hand-off constraints: the project's SDC source the sign-off procedures for their port budgets, which an
# integrator's timer lacks. Each mode's SDC is read by sta on the final netlist and SPEF of one corner and
# written out as the timer holds it, with the budgets as numbers; the written file is then read back in a
# fresh session and must give no warning and the same worst setup and hold slack.
HANDOFF_SDC_CORNER ?= slow
HANDOFF_STA ?= sta

# LEVEL MODE NETLIST SPEF FOLDER
define handoff_sdc
	@mkdir -p $(5)
	@echo "hand-off sdc: $(1) $(2)"
	@cd $(PNR_ROOT) && DESIGN=$(1) NETLIST=$(3) SPEF=$(4) CORNER=$(HANDOFF_SDC_CORNER) TILE_VIEWS=$(TILE_VIEWS) \
	  SDC=constraints/$(1)/$(2).sdc SDC_OUT=$(5)/$(1)_$(2).sdc.tmp FIGURES=$(5)/$(1)_$(2)_project.figures \
	  $(HANDOFF_STA) -no_splash -exit flow/handoff_sdc.tcl > $(5)/$(1)_$(2)_project.log 2>&1 \
	  || { tail -n 30 $(5)/$(1)_$(2)_project.log; exit 1; }
	@cd $(PNR_ROOT) && DESIGN=$(1) NETLIST=$(3) SPEF=$(4) CORNER=$(HANDOFF_SDC_CORNER) TILE_VIEWS=$(TILE_VIEWS) \
	  SDC=$(5)/$(1)_$(2).sdc.tmp FIGURES=$(5)/$(1)_$(2)_readback.figures \
	  $(HANDOFF_STA) -no_splash -exit flow/handoff_sdc.tcl > $(5)/$(1)_$(2)_readback.log 2>&1 \
	  || { tail -n 30 $(5)/$(1)_$(2)_readback.log; exit 1; }
	@cd $(PNR_ROOT) && $(TILE_PYTHON) scripts/check_handoff_sdc.py --sdc $(5)/$(1)_$(2).sdc.tmp \
	  --project $(5)/$(1)_$(2)_project.figures --readback $(5)/$(1)_$(2)_readback.figures \
	  --log $(5)/$(1)_$(2)_readback.log
	@mv $(5)/$(1)_$(2).sdc.tmp $(5)/$(1)_$(2).sdc
endef

HANDOFF_SDC_TOOLS = flow/handoff_sdc.tcl scripts/check_handoff_sdc.py

# everything the top and its checks take from the tile
TILE_HANDOFF ?= build/sju_tile/handoff
TILE_MODES = func shift capture
TILE_HANDOFF_SDC = $(foreach mode,$(TILE_MODES),$(TILE_VIEWS)/sju_tile_$(mode).sdc)

$(TILE_HANDOFF_SDC): $(TILE_VIEWS)/sju_tile_%.sdc: $(call pnr_stamp,constraints/sju_tile/%.sdc $(HANDOFF_SDC_TOOLS) \
  $(TILE_PNR)/final.v $(TILE_PNR)/final_$(HANDOFF_SDC_CORNER).spef)
	$(call handoff_sdc,sju_tile,$*,$(TILE_PNR)/final.v,$(TILE_PNR)/final_$(HANDOFF_SDC_CORNER).spef,$(TILE_VIEWS))

TILE_HANDOFF_FILES = $(TILE_VIEW_FILES) $(TILE_PNR)/final.gds $(TILE_PNR)/final.def $(TILE_PNR)/final.v \
  $(foreach corner,$(PNR_CORNERS),$(TILE_PNR)/final_$(corner).spef) \
  $(TILE_HANDOFF_SDC) $(TILE_CHAINS)/chains.json

$(TILE_HANDOFF)/manifest.sha256: $(call pnr_stamp,$(TILE_HANDOFF_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TILE_VIEW_FILES) $(TILE_PNR)/final.gds $(TILE_PNR)/final.def $(@D)/
	cp $(TILE_PNR)/final.v $(@D)/sju_tile.v
	$(foreach corner,$(PNR_CORNERS),cp $(TILE_PNR)/final_$(corner).spef $(@D)/sju_tile_$(corner).spef;)
	cp $(TILE_HANDOFF_SDC) $(@D)/
	cp $(TILE_CHAINS)/chains.json $(@D)/sju_tile_chains.json
	cd $(@D) && sha256sum * > manifest.sha256

.PHONY: handoff-tile
handoff-tile: $(TILE_HANDOFF)/manifest.sha256

# top, on the tile's LEF and slow view
CLUSTER_INPUTS = flow/common.tcl flow/settings/sju_cluster.tcl $(CLUSTER_NETLIST) $(CLUSTER_SDC) \
  $(TILE_VIEWS)/sju_tile.lef $(TILE_VIEWS)/sju_tile_slow.lib

$(CLUSTER_PNR)/floorplan.odb: $(call pnr_stamp,$(CLUSTER_INPUTS) flow/floorplan_cluster.tcl)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),floorplan_cluster)

$(CLUSTER_PNR)/pdn.odb: $(call pnr_stamp,$(CLUSTER_INPUTS) flow/pdn_cluster.tcl $(CLUSTER_PNR)/floorplan.odb)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),pdn_cluster)

$(CLUSTER_PNR)/scan.odb: $(call pnr_stamp,$(CLUSTER_INPUTS) flow/scan.tcl $(CLUSTER_PNR)/pdn.odb)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),scan)

$(CLUSTER_PNR)/place.odb: $(call pnr_stamp,$(CLUSTER_INPUTS) flow/place.tcl flow/regions_cluster.tcl $(CLUSTER_PNR)/scan.odb)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),place)

# the tile's fast view as well, for hold at both corners
CLUSTER_TIMING_INPUTS = $(CLUSTER_INPUTS) $(TILE_VIEWS)/sju_tile_fast.lib

$(CLUSTER_PNR)/cts.odb: $(call pnr_stamp,$(CLUSTER_TIMING_INPUTS) flow/cts_cluster.tcl flow/row_end_straps.tcl \
  $(CLUSTER_PNR)/place.odb)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),cts_cluster)

$(CLUSTER_PNR)/route.odb: $(call pnr_stamp,$(CLUSTER_TIMING_INPUTS) flow/route.tcl $(CLUSTER_PNR)/cts.odb)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),route)

# repair on the routed layout, as in the tile; CLUSTER_ROUTED=route leaves it out
CLUSTER_ROUTED ?= eco_setup

$(CLUSTER_PNR)/eco.odb: $(call pnr_stamp,$(CLUSTER_TIMING_INPUTS) flow/eco.tcl $(CLUSTER_PNR)/route.odb)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),eco)

$(CLUSTER_PNR)/eco_setup.odb: $(call pnr_stamp,$(CLUSTER_TIMING_INPUTS) flow/eco_setup.tcl $(CLUSTER_PNR)/eco.odb)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),eco_setup)

$(CLUSTER_PNR)/final.odb: export ROUTED_STAGE = $(CLUSTER_ROUTED)
$(CLUSTER_PNR)/final.odb: $(call pnr_stamp,$(CLUSTER_TIMING_INPUTS) flow/finish_cluster.tcl $(CLUSTER_PNR)/$(CLUSTER_ROUTED).odb)
	$(call pnr_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),finish_cluster)

$(CLUSTER_PNR)/final.def $(CLUSTER_PNR)/final.v $(foreach corner,$(PNR_CORNERS),$(CLUSTER_PNR)/final_$(corner).spef): \
  $(CLUSTER_PNR)/final.odb

.PHONY: pnr-cluster pnr-cluster-final pnr
pnr-cluster: $(CLUSTER_PNR)/place.odb
pnr-cluster-final: $(CLUSTER_PNR)/final.odb $(CLUSTER_PNR)/final.gds
pnr: pnr-tile pnr-cluster

# The top's views, one corner a session on the tile's view of the same corner. With several corners
# loaded, the fast view would take the slow clock-to-output and hide hold misses in the chip.
CLUSTER_VIEW_INPUTS = $(call pnr_stamp,$(CLUSTER_INPUTS) flow/abstract.tcl $(CLUSTER_PNR)/final.odb)
CLUSTER_VIEW_LIBS = $(foreach corner,$(PNR_CORNERS),$(CLUSTER_VIEWS)/sju_cluster_$(corner).lib)

# write_timing_model gives the forwarded cfg_clk no arc, so abstract.tcl writes the timer's figures for it
# (port, clock, source port) and add_clock_arc.py adds them to the Liberty, marked as generated.
CLUSTER_FORWARDED_CLOCKS = cfg_clk cfg_clk clk
$(CLUSTER_VIEW_LIBS): $(CLUSTER_VIEWS)/sju_cluster_%.lib: $(CLUSTER_VIEW_INPUTS) \
  $(call pnr_stamp,$(CLUSTER_PNR)/final_%.spef $(TILE_VIEWS)/sju_tile_%.lib scripts/add_clock_arc.py)
	$(call view_stage,sju_cluster,$(CLUSTER_NETLIST),$(CLUSTER_SDC),$(CLUSTER_PNR),$*,$(CLUSTER_VIEWS),FORWARDED_CLOCKS="$(CLUSTER_FORWARDED_CLOCKS)")
	cd $(PNR_ROOT) && $(TILE_PYTHON) scripts/add_clock_arc.py --lib $@ \
	  --figures $(CLUSTER_VIEWS)/sju_cluster_$*_clock_arcs.txt || { rm -f $@; exit 1; }

$(CLUSTER_VIEWS)/sju_cluster.lef: $(CLUSTER_VIEWS)/sju_cluster_slow.lib

CLUSTER_VIEW_FILES = $(CLUSTER_VIEWS)/sju_cluster.lef $(CLUSTER_VIEW_LIBS)

.PHONY: pnr-cluster-views
pnr-cluster-views: $(CLUSTER_VIEW_FILES)

CLUSTER_CHAINS ?= build/sju_cluster/chains
CLUSTER_CHAIN_LEFS = $(TILE_VIEWS)/sju_tile.lef $(TILE_PLATFORM)/lef/fakeram_256x128.lef

$(CLUSTER_CHAINS)/chains.json: $(call pnr_stamp,flow/write_chains.tcl $(CLUSTER_PNR)/final.def $(TILE_VIEWS)/sju_tile.lef)
	$(call trace_chains,sju_cluster,$(CLUSTER_PNR)/final.def,$(CLUSTER_CHAINS),$(CLUSTER_CHAIN_LEFS))

# the top's own files, with the tile's hand-off beside them in sju_tile
CLUSTER_HANDOFF ?= build/sju_cluster/handoff
CLUSTER_MODES = func shift capture mbist
CLUSTER_HANDOFF_SDC = $(foreach mode,$(CLUSTER_MODES),$(CLUSTER_VIEWS)/sju_cluster_$(mode).sdc)

$(CLUSTER_HANDOFF_SDC): $(CLUSTER_VIEWS)/sju_cluster_%.sdc: $(call pnr_stamp,constraints/sju_cluster/%.sdc \
  $(HANDOFF_SDC_TOOLS) $(CLUSTER_PNR)/final.v $(CLUSTER_PNR)/final_$(HANDOFF_SDC_CORNER).spef \
  $(TILE_VIEWS)/sju_tile_$(HANDOFF_SDC_CORNER).lib)
	$(call handoff_sdc,sju_cluster,$*,$(CLUSTER_PNR)/final.v,$(CLUSTER_PNR)/final_$(HANDOFF_SDC_CORNER).spef,$(CLUSTER_VIEWS))

CLUSTER_HANDOFF_FILES = $(CLUSTER_VIEW_FILES) $(CLUSTER_PNR)/final.gds $(CLUSTER_PNR)/final.v \
  $(foreach corner,$(PNR_CORNERS),$(CLUSTER_PNR)/final_$(corner).spef) \
  $(CLUSTER_HANDOFF_SDC) $(CLUSTER_CHAINS)/chains.json \
  $(TILE_HANDOFF)/manifest.sha256

$(CLUSTER_HANDOFF)/manifest.sha256: $(call pnr_stamp,$(CLUSTER_HANDOFF_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(CLUSTER_VIEW_FILES) $(@D)/
	cp $(CLUSTER_PNR)/final.gds $(@D)/sju_cluster.gds
	cp $(CLUSTER_PNR)/final.v $(@D)/sju_cluster.v
	$(foreach corner,$(PNR_CORNERS),cp $(CLUSTER_PNR)/final_$(corner).spef $(@D)/sju_cluster_$(corner).spef;)
	cp $(CLUSTER_HANDOFF_SDC) $(@D)/
	cp $(CLUSTER_CHAINS)/chains.json $(@D)/sju_cluster_chains.json
	cp -r $(TILE_HANDOFF) $(@D)/sju_tile
	cd $(@D) && sha256sum sju_cluster* sju_tile/* > manifest.sha256

.PHONY: handoff-cluster
handoff-cluster: $(CLUSTER_HANDOFF)/manifest.sha256

# checks on the placed levels
.PHONY: pnr-check pnr-check-tile pnr-check-cluster
pnr-check: pnr-check-tile pnr-check-cluster

pnr-check-tile: $(TILE_PNR)/place.odb
	cd $(PNR_ROOT) && python3 scripts/check_floorplan.py --level sju_tile --def $(TILE_PNR)/place.def \
	  --settings flow/settings/sju_tile.tcl

pnr-check-cluster: $(CLUSTER_PNR)/place.odb
	cd $(PNR_ROOT) && python3 scripts/check_floorplan.py --level sju_cluster --def $(CLUSTER_PNR)/place.def \
	  --settings flow/settings/sju_cluster.tcl --lef $(TILE_VIEWS)/sju_tile.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
	cd $(PNR_ROOT) && python3 scripts/check_spine.py --def $(CLUSTER_PNR)/place.def \
	  --segments $(CLUSTER_PNR)/place_route.segments --settings flow/settings/sju_cluster.tcl

# pictures, drawn by openroad from the DEF, since laypnr draws none
.PHONY: pnr-images
pnr-images: doc/images/sju_tile.png doc/images/sju_cluster.png

doc/images/sju_tile.png: $(TILE_PNR)/final.def flow/image.tcl
	cd $(PNR_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_PNR)/final.def IMAGE_LEFS= \
	  IMAGE_WIDTH=400 IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl > /dev/null

doc/images/sju_cluster.png: $(CLUSTER_PNR)/final.def flow/image.tcl
	cd $(PNR_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CLUSTER_PNR)/final.def \
	  IMAGE_LEFS="$(TILE_VIEWS)/sju_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  IMAGE_WIDTH=900 IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl > /dev/null
