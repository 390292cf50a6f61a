SYNTH_THREADS := 4
GATESYN ?= gatesyn

.PHONY: synth-tile synth-cluster

synth-tile: build/sju_tile/synth/netlist.v

synth-cluster: build/sju_cluster/synth/netlist.v

# inputs seen through checksum stamps, so that synthesis reruns when their content changes, not their date
SYNTH_STAMPS ?= build/synth_stamps
synth_stamp = $(addprefix $(SYNTH_STAMPS)/,$(addsuffix .sha,$(1)))

$(SYNTH_STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE
FORCE:

.PRECIOUS: $(SYNTH_STAMPS)/%.sha

build/sju_cluster/synth/netlist.v: $(call synth_stamp,build/sju_tile/abstract/sju_tile_slow.lib)

build/%/synth/netlist.v: $(SYNTH_STAMPS)/tools/synth.tcl.sha $(SYNTH_STAMPS)/constraints/%/func.sdc.sha \
  $(call synth_stamp,$(wildcard rtl/*.sv))
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth.tcl $* $(@D) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log
	cat $(@D)/flavours.txt
