EQUIV_TOOL ?= eqcheck
EQUIV_REF_TOOL ?= gatesyn
EQUIV_THREADS ?= 4
EQUIV_DIR ?= build/equiv
TILE_PNR ?= build/sju_tile/pnr
CLUSTER_PNR ?= build/sju_cluster/pnr
PNR_TOOL ?= laypnr

.PHONY: equiv equiv-tile equiv-cluster
equiv: equiv-tile equiv-cluster
equiv-tile: $(EQUIV_DIR)/sju_tile/proved
equiv-cluster: $(EQUIV_DIR)/sju_cluster/proved

# slow corner libraries as in synthesis, the SRAM last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib

equiv_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
equiv_space := $(subst ,, )
equiv_comma := ,

# tile
EQUIV_FILES_sju_tile := $(call equiv_files,designs/sju_tile.json)
EQUIV_JSON_sju_tile = designs/sju_tile.json
EQUIV_NETLIST_sju_tile = $(TILE_PNR)/final.v
EQUIV_BUDGET_sju_tile ?= 1800
EQUIV_CLOCKS_sju_tile = 'clk'
EQUIV_CONSTANTS_sju_tile = scan_en: 0

# The top is compared on its last layout stage, the one written most recently. Its tile instances
# are black boxes, proved at their own level, and the SRAMs are compared at their pins.
EQUIV_CLUSTER_STAGE ?= $(or $(patsubst $(CLUSTER_PNR)/%.odb,%,$(firstword $(shell ls -t \
  $(wildcard $(addprefix $(CLUSTER_PNR)/,place.odb cts.odb global_route.odb route.odb final.odb))))),place)
EQUIV_FILES_sju_cluster := $(call equiv_files,design.json)
EQUIV_JSON_sju_cluster = design.json
EQUIV_NETLIST_sju_cluster = $(if $(filter final,$(EQUIV_CLUSTER_STAGE)),$(CLUSTER_PNR)/final.v,$(EQUIV_DIR)/sju_cluster/$(EQUIV_CLUSTER_STAGE).v)
EQUIV_BUDGET_sju_cluster ?= 3600
EQUIV_BOXES_sju_cluster = --blackbox sju_tile
EQUIV_CLOCKS_sju_cluster = 'clk', 'scan_clk'
EQUIV_RULES_sju_cluster = control_rule: off

# test_mode is held as well. It swaps every register clock for a scan phase through the clock
# muxes, and with the control rule off a swap in mid-cycle would be taken for function.
EQUIV_CONSTANTS_sju_cluster = scan_en: 0, test_mode: 0

# netlist of a placed or routed top database
define equiv_write_netlist
read_db $$::env(EQUIV_DB)
write_verilog $$::env(EQUIV_NETLIST)
endef

$(EQUIV_DIR)/sju_cluster/%.v: $(CLUSTER_PNR)/%.odb
	$(shell mkdir -p $(@D))$(file >$(@D)/write_netlist.tcl,$(equiv_write_netlist))
	EQUIV_DB=$< EQUIV_NETLIST=$@ $(PNR_TOOL) -threads $(EQUIV_THREADS) -no_splash -exit \
	  $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

# The layout netlist is copied with scan_out turned into a wire and the fill, tap and decap cells
# dropped. Those cells have no pins and no timing view, and the checker would refuse them.
define equiv_netlist_edit
s{^(module\s+\w+\s*\()(.*?)(\);)}{
  my ($$head, $$ports, $$tail) = ($$1, $$2, $$3);
  $$ports =~ s/\s*\bscan_out\b\s*,//s or $$ports =~ s/,\s*\bscan_out\b\s*$$//s;
  "$$head$$ports$$tail"
}mse;
s/^(\s*)output(\s+\[\d+:0\])?\s+scan_out;/$$1wire$$2 scan_out;/m;
s/^[ \t]*(?:FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_[A-Z]+[ \t]+\S+[ \t]*\(\);\n//mg;
endef

define equiv_job
input_paths:
  - ['input/reference.v', 'input/reference.v.boxes']
  - ['input/netlist.v', 'input/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(strip $(EQUIV_LIBS)),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(EQUIV_CLOCKS_$(1))]
constants: {$(EQUIV_CONSTANTS_$(1))}
$(if $(EQUIV_RULES_$(1)),$(EQUIV_RULES_$(1))
)$(if $(wildcard build/$(1)/synth/stages),hints: ['$(realpath build/$(1)/synth/stages)']
)threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_BUDGET_$(1))
report_json: 'report.json'
log_file: 'check.log'
endef

# LEVEL
define equiv_level
$(EQUIV_DIR)/$(1)/input/reference.v: $(EQUIV_FILES_$(1)) $(EQUIV_JSON_$(1)) tools/equiv.mk
	@mkdir -p $$(@D)
	$(EQUIV_REF_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_BOXES_$(1)) --remove-port scan_out \
	  --findings $$(@D)/findings.txt -o $$@ $(EQUIV_FILES_$(1)) > $$(@D)/reference.log 2>&1 \
	  || { tail -n 20 $$(@D)/reference.log; exit 1; }

$(EQUIV_DIR)/$(1)/input/netlist.v: $(EQUIV_NETLIST_$(1)) tools/equiv.mk
	$$(shell mkdir -p $$(@D))$$(file >$$(@D)/../netlist_edit.pl,$$(equiv_netlist_edit))
	perl -0777 -p $$(@D)/../netlist_edit.pl $$< > $$@
	grep -q '^ *wire\( \[[0-9]*:0\]\)\? scan_out;' $$@

# The checker refuses a path through a symbolic link, which build/ is, and inputs in its own
# folder, so it runs in the real folder with its inputs one below. Only exit 0 is a proof.
$(EQUIV_DIR)/$(1)/proved: $(EQUIV_DIR)/$(1)/input/reference.v $(EQUIV_DIR)/$(1)/input/netlist.v
	$$(file >$$(@D)/job.yaml,$$(call equiv_job,$(1)))
	@rm -f $$@
	@echo "equivalence: $(1) on $(EQUIV_NETLIST_$(1))"
	cd $$$$(readlink -f $$(@D)) && start=$$$$(date +%s) \
	  && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; } \
	  ; echo "$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" > result.txt \
	  ; grep -h 'Verdict' run.log | tail -n 1 >> result.txt; cat result.txt \
	  ; [ $$$$status -eq 0 ] && touch proved
endef

$(foreach level,sju_tile sju_cluster,$(eval $(call equiv_level,$(level))))
