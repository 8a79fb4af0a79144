# release 1.1: a fail bit for each macro, made on the final database of release 1.0
ECO_START = build/pmh/final/$(DESIGN_NAME).odb
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv))

.PHONY: patched edit

patched: $(BUILD)/src/applied
edit: $(BUILD)/edit/$(DESIGN_NAME).odb

# the patched copy of rtl/, tb/ and model/
$(BUILD)/src/inputs.sha: FORCE
	$(call stamp,PATCHED,$(ECO_SOURCES) $(ECO_PATCHES))

$(BUILD)/src/applied: $(BUILD)/src/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/model
	cp -r rtl tb model $(@D)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	touch $@

$(BUILD)/synth/inputs.sha: $(BUILD)/src/applied

# the ECO stage: the netlist edit, placement of the new cells and global routing, then detailed routing and fill
export BIST_MAP_START = $(ECO_START)
export BIST_MAP_CHAINS = $(BASE_BUILD)/stitch/chains.txt
export BIST_MAP_NETLIST = $(BUILD)/synth/$(DESIGN_NAME).synth.v
# new registers: nine map bits in the engine; on pclk nine map bits, a status-valid bit and a two-bit age
export BIST_MAP_FLOPS = 21
# um that legalization may move a new cell from its target
export BIST_MAP_MAX_DISPLACEMENT = 100 100
# nm around a new cell within which release 1.0's wires on M1 to M3 are rerouted in the first round, so that its pins
# can be reached
export BIST_MAP_FREE_MARGIN = 300
# rounds of detailed routing, each after freeing the held nets that blocked the last
export BIST_MAP_ROUTE_ROUNDS = 5
# ps of hold sought at placement on the nets that the ECO touches; run r18 missed by 15.7 ps on a new chain hop
export BIST_MAP_HOLD_MARGIN = 10.0
# ps of hold sought on the other registers of the two clock leaves that take the new registers; run r19 missed by
# 14.6 ps at SS in shift on one of them
export BIST_MAP_LEAF_HOLD_MARGIN = 2.0
export BIST_MAP_HOLD_CELL = HB1xp67_ASAP7_75t_R
# nets of up to this many pins that touch a new cell may be buffered; larger ones are release 1.0's trees and ports
export BIST_MAP_REPAIR_FANOUT = 8

# the netlist edit, placement of the new cells, repair of their nets and incremental global routing
$(BUILD)/edit/inputs.sha: FORCE | $(BUILD)/synth/$(DESIGN_NAME).synth.v $(ECO_START)
	$(call stamp,BIST_MAP,eco/$(ECO)/eco.tcl flow/corners.tcl $(SDC_FILE) $(BIST_MAP_START) $(BIST_MAP_CHAINS) \
	  $(BIST_MAP_NETLIST))

$(BUILD)/edit/$(DESIGN_NAME).odb: $(BUILD)/edit/inputs.sha | $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_openroad,eco/$(ECO)/eco.tcl,edit)
	@cat $(@D)/edit.txt

# detailed routing: the router sees release 1.0's wires as fixed special wires and routes only the nets without wires,
# and a held net that blocks it loses its wire and is routed in the next round
$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/edit/$(DESIGN_NAME).odb
	$(call stamp,BIST_MAP,eco/$(ECO)/route.tcl eco/$(ECO)/hold.py $(BUILD)/edit/$(DESIGN_NAME).odb)

$(BUILD)/eco/$(DESIGN_NAME).odb: $(BUILD)/eco/inputs.sha
	cp $(BUILD)/edit/$(DESIGN_NAME).odb $(@D)/start.odb
	: > $(@D)/blocking.txt
	for round in $$(seq $(BIST_MAP_ROUTE_ROUNDS)); do \
	  margin=$$([ $$round = 1 ] && echo $(BIST_MAP_FREE_MARGIN) || echo -1); \
	  openroad -python -exit eco/$(ECO)/hold.py hold $(@D)/start.odb $(@D)/held.odb $(@D)/held.txt $(ECO_START) \
	    $$margin $(@D)/blocking.txt > $(@D)/hold_$$round.log 2>&1 || { tail -20 $(@D)/hold_$$round.log; exit 1; }; \
	  openroad -exit -no_init -threads $(THREADS) eco/$(ECO)/route.tcl > $(@D)/route_$$round.log 2>&1 || \
	    { tail -20 $(@D)/route_$$round.log; exit 1; }; \
	  openroad -python -exit eco/$(ECO)/hold.py release $(@D)/routed.odb $(@D)/released.odb $(@D)/held.txt \
	    $(@D)/drc.rpt $(@D)/blocking.txt > $(@D)/release_$$round.log 2>&1 || { tail -20 $(@D)/release_$$round.log; exit 1; }; \
	  tail -q -n 2 $(@D)/hold_$$round.log $(@D)/release_$$round.log; \
	  if [ ! -s $(@D)/blocking.txt ]; then break; fi; \
	  cp $(@D)/released.odb $(@D)/start.odb; \
	done
	mv $(@D)/released.odb $@
	@grep -c "violation type:" $(@D)/drc.rpt || true

# release 1.0, when the ECO is built alone
$(ECO_START):
	$(MAKE) ECO= BUILD=$(BASE_BUILD) DESIGN_JSON=design.json final
