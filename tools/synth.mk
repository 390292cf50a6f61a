SYNTH_THREADS := 4
GATESYN ?= gatesyn

.PHONY: synth-tile synth-cluster

synth-tile: build/sju_tile/synth/netlist.v

synth-cluster: build/sju_cluster/synth/netlist.v

build/sju_cluster/synth/netlist.v: build/sju_tile/abstract/sju_tile_slow.lib

build/%/synth/netlist.v: tools/synth.tcl constraints/%/func.sdc $(wildcard rtl/*.sv)
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl $* $(@D) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log
	cat $(@D)/flavours.txt
