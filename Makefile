SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk
-include tools/sim.mk
-include model/protocol/model.mk
include scripts/checks.mk

RTL_TOP := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_JOBS ?= 4

.PHONY: model-test
model-test:
	python3 model/test_sju_model.py

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module sju_cluster scripts/lint_waivers.vlt $(RTL_TOP) $(wildcard tb/models/*.v)

# function checks of both levels
.PHONY: check-function check-function-tile check-function-cluster
check-function: check-function-tile check-function-cluster

check-function-tile:
	signoff run signoff/sju_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function_tile

check-function-cluster:
	signoff run signoff/sju_cluster.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function_cluster

# constraints and taps on the placed levels
.PHONY: check-early
check-early: pnr
	signoff run signoff/sju_tile.toml -j $(SIGNOFF_JOBS) --early build/sju_tile/pnr/place.def
	signoff run signoff/sju_cluster.toml -j $(SIGNOFF_JOBS) --early build/sju_cluster/pnr/place.def

.PHONY: ci
# routed levels: no router violation and no negative slack that signoff/pending doesn't list
.PHONY: check-routed
check-routed: pnr-tile pnr-cluster-final
	python3 scripts/check_routed.py --level sju_tile --pnr $(TILE_PNR)
	python3 scripts/check_routed.py --level sju_cluster --pnr $(CLUSTER_PNR)

# the last netlist of each level's flow against its RTL
.PHONY: equiv-final
equiv-final: pnr-tile pnr-cluster-final
	$(MAKE) equiv EQUIV_CLUSTER_STAGE=final

# The function checks need only the sources, so they run beside the layout: three jobs of four threads.
CI_JOBS ?= 3
CI_STEPS = lint model-test check-function bench-misses pnr pnr-cluster-final check-early pnr-check check-bumps check-routed equiv-final

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_STEPS)

# the top's bump feed points, committed for the sign-off configuration
BUMPS_HEADER = "\# generated: the bump feed points that the top's power grid stage (flow/pdn_cluster.tcl) writes to\n\# build/sju_cluster/pnr/bump_sources.toml, copied here under [power] by make signoff-bumps\n[power]"

.PHONY: signoff-bumps check-bumps
signoff-bumps: $(CLUSTER_PNR)/pdn.odb
	{ printf '%b\n' $(BUMPS_HEADER); cat $(CLUSTER_PNR)/bump_sources.toml; } > signoff/sju_cluster.bumps.toml

check-bumps: $(CLUSTER_PNR)/pdn.odb
	{ printf '%b\n' $(BUMPS_HEADER); cat $(CLUSTER_PNR)/bump_sources.toml; } | diff -q - signoff/sju_cluster.bumps.toml \
	  || { echo "signoff/sju_cluster.bumps.toml is older than the floorplan: run make signoff-bumps"; exit 1; }

# the top's hand-off folder, with the tile's inside it and the IR reports in ir
.PHONY: handoff
handoff: handoff-cluster handoff-ir
	rm -rf $(CLUSTER_HANDOFF)/ir
	mkdir -p $(CLUSTER_HANDOFF)/ir
	cd $(HANDOFF_IR_DIR) && cp $(HANDOFF_IR_RESULTS) ir_summary.txt $(abspath $(CLUSTER_HANDOFF))/ir/
	cd $(CLUSTER_HANDOFF) && sha256sum sju_cluster* sju_tile/* ir/* > manifest.sha256

# both levels from their RTL to GDS, the sign-off command on each, then the project's own checks
.PHONY: signoff
signoff: pnr-tile pnr-cluster-final
	signoff run signoff/sju_tile.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/sju_cluster.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks
