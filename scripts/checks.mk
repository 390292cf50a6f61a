include tools/checks.mk

CHECKS_DIR := build/checks
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_SRAM_LEF = $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef
CHECKS_SRAM_LIB = $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib
CHECKS_TILE_VIEWS = build/sju_tile/abstract

# latest layout of each level, and whether its clock tree is built
checks_def = $(firstword $(wildcard $(foreach stage,final route cts place,build/$(1)/pnr/$(stage).def)))
checks_tree = $(if $(filter place.def,$(notdir $(call checks_def,$(1)))),ideal,propagated)
CHECKS_TILE_DEF = $(call checks_def,sju_tile)
CHECKS_CLUSTER_DEF = $(call checks_def,sju_cluster)

# the flow's final netlist once a level is finished, else the one written beside the chain definition
checks_netlist = $(firstword $(wildcard build/$(1)/pnr/final.v) $(CHECKS_DIR)/$(1)/netlist.v)
checks_spef = $(wildcard build/$(1)/pnr/final_$(2).spef)
CHECKS_TILE_NETLIST = $(call checks_netlist,sju_tile)
CHECKS_CLUSTER_NETLIST = $(call checks_netlist,sju_cluster)
CHECKS_BIST_NETLIST = $(firstword $(wildcard build/sju_cluster/pnr/final.v) build/sju_cluster/synth/netlist.v)

OWN_CHECKS := own-scan own-balance own-cell-mix own-floorplan own-unknown own-phases own-ir own-flat own-bist

# every check runs, and the target fails if any one failed or could not run
.PHONY: own-checks $(OWN_CHECKS) checks-force
checks-force:

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) groups failed"; \
	[ $$failed -eq 0 ]

# chain definitions and the netlists that they belong to, written from each level's layout
.PHONY: chains-tile chains-cluster
chains-tile:
	@test -n "$(CHECKS_TILE_DEF)" || { echo "FAIL chains sju_tile: no layout of the tile"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/sju_tile
	LEVEL=sju_tile CHAIN_DIR=$(CHECKS_DIR)/sju_tile CHAIN_DEF=$(CHECKS_TILE_DEF) CHAIN_LEFS= \
	  openroad -no_splash -exit flow/write_chains.tcl > $(CHECKS_DIR)/sju_tile/write_chains.log 2>&1
	@grep '^chains:' $(CHECKS_DIR)/sju_tile/write_chains.log

chains-cluster:
	@test -n "$(CHECKS_CLUSTER_DEF)" || { echo "FAIL chains sju_cluster: no layout of the top"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/sju_cluster
	LEVEL=sju_cluster CHAIN_DIR=$(CHECKS_DIR)/sju_cluster CHAIN_DEF=$(CHECKS_CLUSTER_DEF) \
	  CHAIN_LEFS="$(CHECKS_TILE_VIEWS)/sju_tile.lef $(CHECKS_SRAM_LEF)" \
	  openroad -no_splash -exit flow/write_chains.tcl > $(CHECKS_DIR)/sju_cluster/write_chains.log 2>&1
	@grep -c '^chains:' $(CHECKS_DIR)/sju_cluster/write_chains.log | sed 's/^/chains: sju_cluster, chains traced: /'

# scan shift through every chain
own-scan: chains-tile chains-cluster
	@status=0; \
	python3 scripts/check_scan_shift.py --level sju_tile --chains $(CHECKS_DIR)/sju_tile/chains.json \
	  --netlist $(CHECKS_TILE_NETLIST) --simulator '$(CHECKS_NETLIST_SIM)' \
	  --work $(CHECKS_DIR)/scan_tile || status=1; \
	python3 scripts/check_scan_shift.py --level sju_cluster --chains $(CHECKS_DIR)/sju_cluster/chains.json \
	  --block-chains $(CHECKS_DIR)/sju_tile/chains.json --netlist $(CHECKS_CLUSTER_NETLIST) \
	  --netlist $(CHECKS_TILE_NETLIST) --model tb/models/fakeram_256x128.v \
	  --simulator '$(CHECKS_NETLIST_SIM)' --work $(CHECKS_DIR)/scan_cluster || status=1; \
	exit $$status

# chain balance of each level
own-balance: chains-tile chains-cluster
	@status=0; \
	python3 scripts/check_chain_balance.py --chains $(CHECKS_DIR)/sju_tile/chains.json || status=1; \
	python3 scripts/check_chain_balance.py --chains $(CHECKS_DIR)/sju_cluster/chains.json \
	  --block-chains $(CHECKS_DIR)/sju_tile/chains.json || status=1; \
	exit $$status

# SLVT share and hold buffer area; hold repair comes with the clock tree
own-cell-mix: chains-tile chains-cluster
	@status=0; \
	python3 scripts/check_cell_mix.py --level sju_tile --netlist $(CHECKS_TILE_NETLIST) \
	  $(if $(filter propagated,$(call checks_tree,sju_tile)),--hold-repaired) || status=1; \
	python3 scripts/check_cell_mix.py --level sju_cluster --netlist $(CHECKS_CLUSTER_NETLIST) \
	  $(if $(filter propagated,$(call checks_tree,sju_cluster)),--hold-repaired) || status=1; \
	exit $$status

# utilization and channels: the floorplan check on the latest layout, of which only these two lines count here
own-floorplan:
	@test -n "$(CHECKS_TILE_DEF)" -a -n "$(CHECKS_CLUSTER_DEF)" || { echo "FAIL floorplan: a level has no layout"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_floorplan.py --level sju_tile --def $(CHECKS_TILE_DEF) --settings flow/settings/sju_tile.tcl \
	  > $(CHECKS_DIR)/floorplan_tile.txt; \
	python3 scripts/check_floorplan.py --level sju_cluster --def $(CHECKS_CLUSTER_DEF) \
	  --settings flow/settings/sju_cluster.tcl --lef $(CHECKS_TILE_VIEWS)/sju_tile.lef --lef $(CHECKS_SRAM_LEF) \
	  > $(CHECKS_DIR)/floorplan_cluster.txt; \
	grep -h -E '^(PASS|FAIL) (utilization|channels)|could not run' $(CHECKS_DIR)/floorplan_tile.txt \
	  $(CHECKS_DIR)/floorplan_cluster.txt > $(CHECKS_DIR)/floorplan.txt; \
	cat $(CHECKS_DIR)/floorplan.txt; \
	[ $$(grep -c '^PASS' $(CHECKS_DIR)/floorplan.txt) -eq 2 ] && ! grep -q -v '^PASS' $(CHECKS_DIR)/floorplan.txt

# four-state RTL simulation: control outputs known from shortly after reset
own-unknown:
	@status=0; \
	python3 scripts/check_x_reset.py --level sju_tile --design designs/sju_tile.json \
	  --model tb/models/ICGx1_ASAP7_75t_R.v --simulator '$(CHECKS_RTL_SIM)' --work $(CHECKS_DIR)/unknown_tile || status=1; \
	python3 scripts/check_x_reset.py --level sju_cluster --design design.json \
	  $(addprefix --model ,$(wildcard tb/models/*.v)) --simulator '$(CHECKS_RTL_SIM)' \
	  --work $(CHECKS_DIR)/unknown_cluster || status=1; \
	exit $$status

# shift phase arrivals, one session a corner
CHECKS_PHASE_CORNERS := slow typical fast

$(CHECKS_DIR)/phases/%.txt: checks-force
	@test -n "$(CHECKS_CLUSTER_DEF)" || { echo "FAIL phase offsets: no layout of the top"; exit 1; }
	@mkdir -p $(@D)
	CORNER=$* PHASE_OUT=$@ PHASE_DEF=$(CHECKS_CLUSTER_DEF) PHASE_CLOCKS=$(call checks_tree,sju_cluster) \
	  PHASE_SDC=constraints/sju_cluster/shift.sdc PHASE_SPEF=$(call checks_spef,sju_cluster,$*) PHASE_BLOCK_CLOCK_PINS='u_tile*/clk' \
	  PHASE_MACROS="$(CHECKS_SRAM_LEF) $(CHECKS_SRAM_LIB) $(CHECKS_TILE_VIEWS)/sju_tile.lef $(CHECKS_TILE_VIEWS)/sju_tile_CORNER.lib" \
	  openroad -no_splash -exit flow/phase_offsets.tcl > $(@D)/$*.log 2>&1

own-phases: $(foreach corner,$(CHECKS_PHASE_CORNERS),$(CHECKS_DIR)/phases/$(corner).txt)
	@python3 scripts/check_phase_offsets.py $(addprefix --result ,$^)

# shift-mode drop: the tile first, whose power each tile instance then draws at the top
own-ir:
	@test -n "$(CHECKS_TILE_DEF)" -a -n "$(CHECKS_CLUSTER_DEF)" || { echo "FAIL shift IR drop: a level has no layout"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/ir_tile $(CHECKS_DIR)/ir_cluster
	LEVEL=sju_tile IR_DIR=$(CHECKS_DIR)/ir_tile IR_DEF=$(CHECKS_TILE_DEF) IR_MACROS= \
	  IR_SDC=constraints/sju_tile/shift.sdc \
	  openroad -no_splash -exit flow/ir_shift.tcl > $(CHECKS_DIR)/ir_tile/ir.log 2>&1
	LEVEL=sju_cluster IR_DIR=$(CHECKS_DIR)/ir_cluster IR_DEF=$(CHECKS_CLUSTER_DEF) \
	  IR_MACROS="$(CHECKS_SRAM_LEF) $(CHECKS_SRAM_LIB) $(CHECKS_TILE_VIEWS)/sju_tile.lef $(CHECKS_TILE_VIEWS)/sju_tile_typical.lib" \
	  IR_SDC=constraints/sju_cluster/shift.sdc IR_BLOCK_POWER=$(CHECKS_DIR)/ir_tile/power.txt IR_BLOCK_MASTER=sju_tile \
	  IR_SOURCES=build/sju_cluster/pnr/bump_sources.toml \
	  openroad -no_splash -exit flow/ir_shift.tcl > $(CHECKS_DIR)/ir_cluster/ir.log 2>&1
	@python3 scripts/check_ir_shift.py --tile-log $(CHECKS_DIR)/ir_tile/ir.log --cluster-log $(CHECKS_DIR)/ir_cluster/ir.log

# flat timing of the top with all eight tiles: setup at the slow corner, hold at the fast one, every mode
CHECKS_FLAT_MODES := func shift capture mbist
CHECKS_FLAT_RESULTS := $(foreach mode,$(CHECKS_FLAT_MODES),$(CHECKS_DIR)/flat/$(mode)_slow.txt $(CHECKS_DIR)/flat/$(mode)_fast.txt)

$(CHECKS_DIR)/flat/%.txt: checks-force chains-tile chains-cluster
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$@ \
	  FLAT_SDC=constraints/sju_cluster/$(firstword $(subst _, ,$*)).sdc \
	  FLAT_TILE_NETLIST=$(CHECKS_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECKS_CLUSTER_NETLIST) \
	  FLAT_TILE_SPEF=$(call checks_spef,sju_tile,$(lastword $(subst _, ,$*))) \
	  FLAT_TOP_SPEF=$(call checks_spef,sju_cluster,$(lastword $(subst _, ,$*))) \
	  $(CHECKS_FLAT_TIMER) -log $(@D)/$*.log flow/flat_timing.tcl > /dev/null 2>&1

own-flat: $(CHECKS_FLAT_RESULTS)
	@python3 scripts/check_flat_timing.py $(addprefix --result ,$^)

# the bench's BIST runs on the final netlist, or on the synthesized one until there is a final one
own-bist:
	@python3 scripts/check_bist_netlist.py --netlist $(CHECKS_BIST_NETLIST) --tile designs/sju_tile.json \
	  --bench tb/sju_tb.sv --runs tb/runs.list --model tb/models/fakeram_256x128.v \
	  --simulator '$(CHECKS_NETLIST_SIM)' --work $(CHECKS_DIR)/bist

# each check on a spoiled input: the target passes only when every one of them fails
NEGATIVE := $(CHECKS_DIR)/negative
expect_failure = { $(1) && { echo "negative: $(2) passed a spoiled input"; exit 1; } || echo "negative: $(2) failed as it must"; }

.PHONY: own-checks-negative
own-checks-negative: chains-tile chains-cluster $(CHECKS_DIR)/phases/slow.txt
	@mkdir -p $(NEGATIVE)
	@python3 scripts/bad_inputs.py broken-chains $(CHECKS_DIR)/sju_tile/chains.json $(NEGATIVE)/broken_chains.json
	@python3 scripts/bad_inputs.py unbalanced-chains $(CHECKS_DIR)/sju_tile/chains.json $(NEGATIVE)/unbalanced_chains.json
	@python3 scripts/bad_inputs.py slvt-netlist $(CHECKS_TILE_NETLIST) $(NEGATIVE)/slvt_netlist.v
	@python3 scripts/bad_inputs.py late-phase $(CHECKS_DIR)/phases/slow.txt $(NEGATIVE)/late_phase.txt
	@python3 scripts/bad_inputs.py flipped-sram tb/models/fakeram_256x128.v $(NEGATIVE)/fakeram_256x128.v
	@python3 scripts/bad_inputs.py fast-clock constraints/sju_cluster/func.sdc $(NEGATIVE)/func_fast_clock.sdc
	@$(call expect_failure,python3 scripts/check_scan_shift.py --level sju_tile --chains $(NEGATIVE)/broken_chains.json \
	  --netlist $(CHECKS_TILE_NETLIST) --simulator '$(CHECKS_NETLIST_SIM)' --work $(NEGATIVE)/scan,scan shift)
	@$(call expect_failure,python3 scripts/check_chain_balance.py --chains $(NEGATIVE)/unbalanced_chains.json,chain balance)
	@$(call expect_failure,python3 scripts/check_cell_mix.py --level sju_tile --netlist $(NEGATIVE)/slvt_netlist.v \
	  --hold-repaired,cell mix)
	@$(call expect_failure,python3 scripts/check_x_reset.py --level sju_tile --design designs/sju_tile.json --no-reset \
	  --model tb/models/ICGx1_ASAP7_75t_R.v --simulator '$(CHECKS_RTL_SIM)' --work $(NEGATIVE)/unknown,unknown outputs)
	@$(call expect_failure,python3 scripts/check_phase_offsets.py --result $(NEGATIVE)/late_phase.txt,phase offsets)
	@test -f $(CHECKS_DIR)/ir_tile/ir.log -a -f $(CHECKS_DIR)/ir_cluster/ir.log || { echo "negative: run own-ir first"; exit 1; }
	@python3 scripts/bad_inputs.py high-drop $(CHECKS_DIR)/ir_tile/ir.log $(NEGATIVE)/ir_tile_high.log
	@$(call expect_failure,python3 scripts/check_ir_shift.py --tile-log $(NEGATIVE)/ir_tile_high.log \
	  --cluster-log $(CHECKS_DIR)/ir_cluster/ir.log,shift IR drop)
	@MODE=func CORNER=slow FLAT_OUT=$(NEGATIVE)/flat_func_slow.txt FLAT_SDC=$(NEGATIVE)/func_fast_clock.sdc \
	  FLAT_TILE_NETLIST=$(CHECKS_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECKS_CLUSTER_NETLIST) \
	  FLAT_TILE_SPEF=$(call checks_spef,sju_tile,slow) FLAT_TOP_SPEF=$(call checks_spef,sju_cluster,slow) \
	  $(CHECKS_FLAT_TIMER) -log $(NEGATIVE)/flat_func_slow.log flow/flat_timing.tcl > /dev/null 2>&1
	@$(call expect_failure,python3 scripts/check_flat_timing.py --result $(NEGATIVE)/flat_func_slow.txt,flat timing)
	@python3 scripts/bad_inputs.py held-scan-enable constraints/sju_cluster/shift.sdc $(NEGATIVE)/shift_held_scan_enable.sdc
	@MODE=shift CORNER=slow FLAT_OUT=$(NEGATIVE)/flat_shift_slow.txt FLAT_SDC=$(NEGATIVE)/shift_held_scan_enable.sdc \
	  FLAT_TILE_NETLIST=$(CHECKS_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECKS_CLUSTER_NETLIST) \
	  FLAT_TILE_SPEF=$(call checks_spef,sju_tile,slow) FLAT_TOP_SPEF=$(call checks_spef,sju_cluster,slow) \
	  $(CHECKS_FLAT_TIMER) -log $(NEGATIVE)/flat_shift_slow.log flow/flat_timing.tcl > /dev/null 2>&1
	@$(call expect_failure,python3 scripts/check_flat_timing.py --result $(NEGATIVE)/flat_shift_slow.txt,flat timing of scan_en)
	@$(call expect_failure,python3 scripts/check_bist_netlist.py --netlist $(CHECKS_BIST_NETLIST) \
	  --tile designs/sju_tile.json --bench tb/sju_tb.sv --runs tb/runs.list --model $(NEGATIVE)/fakeram_256x128.v \
	  --simulator '$(CHECKS_NETLIST_SIM)' --work $(NEGATIVE)/bist,memory BIST)

# IR drop figures for the hand-off (flow/ir_handoff.tcl): each level at the functional workload and in
# shift, the tile first, whose power each tile instance then draws at the top, with drop maps of the
# top's rails. The functional activity matches each level's power figure of the last sign-off run
# (runs/signoff.csv), since the flow leaves no activity file of the workload. The target fails when a
# report or picture is missing or can't be read; it judges no budget.
HANDOFF_IR_DIR ?= build/handoff_ir
HANDOFF_IR_THREADS ?= 2
HANDOFF_IR_SRAM_MW ?= 3.0
HANDOFF_IR_WORKLOADS := func shift
handoff_ir_power = $(shell awk -F, '$$1 == "$(1)" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)

.PHONY: handoff-ir
# the tile's reports are results too, not intermediate files for make to delete
.SECONDARY: $(foreach workload,$(HANDOFF_IR_WORKLOADS),$(HANDOFF_IR_DIR)/sju_tile_$(workload).txt)
$(HANDOFF_IR_DIR)/sju_tile_%.txt: checks-force
	@test -n "$(CHECKS_TILE_DEF)" || { echo "FAIL hand-off IR: no layout of the tile"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/sju_tile_$*.power.txt
	LEVEL=sju_tile IR_WORKLOAD=$* IR_DIR=$(@D) IR_DEF=$(CHECKS_TILE_DEF) IR_MACROS= \
	  IR_SDC=constraints/sju_tile/$*.sdc IR_TARGET_MW=$(call handoff_ir_power,sju_tile) \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(HANDOFF_IR_THREADS) -no_splash -exit flow/ir_handoff.tcl \
	  > $(@D)/sju_tile_$*.log 2>&1 || { tail -n 20 $(@D)/sju_tile_$*.log; exit 1; }

$(HANDOFF_IR_DIR)/sju_cluster_%.txt: $(HANDOFF_IR_DIR)/sju_tile_%.txt
	@test -n "$(CHECKS_CLUSTER_DEF)" || { echo "FAIL hand-off IR: no layout of the top"; exit 1; }
	@rm -f $@ $(@D)/sju_cluster_$*_VDD.png $(@D)/sju_cluster_$*_VSS.png
	LEVEL=sju_cluster IR_WORKLOAD=$* IR_DIR=$(@D) IR_DEF=$(CHECKS_CLUSTER_DEF) \
	  IR_MACROS="$(CHECKS_SRAM_LEF) $(CHECKS_SRAM_LIB) $(CHECKS_TILE_VIEWS)/sju_tile.lef $(CHECKS_TILE_VIEWS)/sju_tile_typical.lib" \
	  IR_SDC=constraints/sju_cluster/$*.sdc IR_TARGET_MW=$(call handoff_ir_power,sju_cluster) \
	  IR_BLOCK_POWER=$(@D)/sju_tile_$*.power.txt IR_BLOCK_MASTER=sju_tile \
	  IR_SRAM_MASTER=fakeram_256x128 IR_SRAM_MW=$(if $(filter func,$*),$(HANDOFF_IR_SRAM_MW)) \
	  IR_SOURCES=build/sju_cluster/pnr/bump_sources.toml IR_IMAGES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(HANDOFF_IR_THREADS) -no_splash -exit flow/ir_handoff.tcl \
	  > $(@D)/sju_cluster_$*.log 2>&1 || { tail -n 20 $(@D)/sju_cluster_$*.log; exit 1; }

handoff-ir: $(foreach workload,$(HANDOFF_IR_WORKLOADS),$(HANDOFF_IR_DIR)/sju_cluster_$(workload).txt)
	@python3 scripts/ir_handoff_summary.py --dir $(HANDOFF_IR_DIR) --summary $(HANDOFF_IR_DIR)/ir_summary.txt

# the hand-off IR figures on spoiled inputs: a cut tile layout, and the summary on a copy of the results
# with a report whose VDD drop is unreadable and a cut picture; passes only when each of them fails
HANDOFF_IR_NEGATIVE = $(HANDOFF_IR_DIR)/negative
HANDOFF_IR_RESULTS = $(foreach level,sju_tile sju_cluster,$(foreach workload,$(HANDOFF_IR_WORKLOADS),$(level)_$(workload).txt)) \
  $(foreach workload,$(HANDOFF_IR_WORKLOADS),sju_cluster_$(workload)_VDD.png sju_cluster_$(workload)_VSS.png)

.PHONY: handoff-ir-negative
handoff-ir-negative:
	@rm -rf $(HANDOFF_IR_NEGATIVE) && mkdir -p $(HANDOFF_IR_NEGATIVE)/layout $(HANDOFF_IR_NEGATIVE)/results
	@head -c 2000000 $(CHECKS_TILE_DEF) > $(HANDOFF_IR_NEGATIVE)/layout/cut_tile.def
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  HANDOFF_IR_DIR=$(HANDOFF_IR_NEGATIVE)/layout CHECKS_TILE_DEF=$(HANDOFF_IR_NEGATIVE)/layout/cut_tile.def \
	  $(HANDOFF_IR_NEGATIVE)/layout/sju_tile_shift.txt,hand-off IR on a cut tile layout)
	@cd $(HANDOFF_IR_DIR) && cp $(HANDOFF_IR_RESULTS) $(HANDOFF_IR_NEGATIVE)/results/
	@sed -i 's/^VDD drop_mv: .*/VDD drop_mv: n\/a/' $(HANDOFF_IR_NEGATIVE)/results/sju_cluster_func.txt
	@head -c 4000 $(HANDOFF_IR_DIR)/sju_cluster_shift_VSS.png > $(HANDOFF_IR_NEGATIVE)/results/sju_cluster_shift_VSS.png
	@$(call expect_failure,python3 scripts/ir_handoff_summary.py --dir $(HANDOFF_IR_NEGATIVE)/results \
	  --summary $(HANDOFF_IR_NEGATIVE)/results/ir_summary.txt,hand-off IR summary on a spoiled report and picture)
