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
# runs of the router, each after unrouting the nets whose pins it found without an access point (DRT-1231)
export BIST_MAP_ROUTE_ATTEMPTS = 3
# ps of hold sought at placement on the nets that the ECO touches; run r18 missed by 15.7 ps on a new chain hop
export BIST_MAP_HOLD_MARGIN = 10.0
# ps of hold sought on the other registers of the two clock leaves that take the new registers; run r19 missed by
# 14.6 ps at SS in shift on one of them
export BIST_MAP_LEAF_HOLD_MARGIN = 2.0
# ps of hold sought on every pclk register with a port in its fan-in, whose input budgets the new registers move, as
# release 1.0 keeps on its routed wires
export BIST_MAP_PCLK_HOLD_MARGIN = 5.0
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

# detailed routing of the edited database, with release 1.0's wires as ordinary routed nets, so that the router
# checks every rule between them and the new wires and may rewire either
$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/edit/$(DESIGN_NAME).odb
	$(call stamp,BIST_MAP,eco/$(ECO)/route.tcl $(BUILD)/edit/$(DESIGN_NAME).odb)

$(BUILD)/eco/$(DESIGN_NAME).odb: $(BUILD)/eco/inputs.sha
	cp $(BUILD)/edit/$(DESIGN_NAME).odb $(@D)/start.odb
	: > $(@D)/access.txt
	for attempt in $$(seq $(BIST_MAP_ROUTE_ATTEMPTS)); do \
	  if openroad -exit -no_init -threads $(THREADS) eco/$(ECO)/route.tcl > $(@D)/route_$$attempt.log 2>&1; then \
	    break; \
	  fi; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(@D)/route_$$attempt.log >> $(@D)/access.txt; \
	  if ! grep -q DRT-1231 $(@D)/route_$$attempt.log || [ $$attempt = $(BIST_MAP_ROUTE_ATTEMPTS) ]; then \
	    tail -20 $(@D)/route_$$attempt.log; exit 1; \
	  fi; \
	done
	mv $(@D)/routed.odb $@
	@grep -c "violation type:" $(@D)/drc.rpt || true

# release 1.0, when the ECO is built alone
$(ECO_START):
	$(MAKE) ECO= BUILD=$(BASE_BUILD) DESIGN_JSON=design.json final
