# ============================================================================
# metal_only.mk : laypnr scratch routing and eqcheck proof of the drill
# ============================================================================
ifndef METAL_DIR
  $(error tools/metal_only.mk reads the paths of eco/metal_only.mk, so include it after that file)
endif

# ============================================================================
# Scratch session
# ============================================================================
METAL_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# Each round maps the patch, holds every other net, routes the changed ones
# and splices them. A round ends in one of two ways that leave spares out of
# the next round's mapping:
# - the router finds no access point on a spare's pin (DRT-0073), and that
#   spare is left out;
# - the splice finds an extended net's wiring on the held layers changed.
#   The router may move an extended net's own wire to make way, and its
#   holes in the blockages are open to every changed net, so another net can
#   take them. The spares that the patch puts on that net are left out, so
#   that its new branches start elsewhere.
# The router's seed is fixed and the spares are left out in the order found,
# so the rounds repeat exactly. Any other fault of the splice ends the loop.
METAL_MAP    = $(METAL_DIR)/$*/map
METAL_ROUTED = $(METAL_DIR)/$*/route

# Spares on net $(1) in DEF $(2), one a line
metal_net_spares = NET="$(1)" awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} \
  nets && /^    - / {inside = ($$2 == ENVIRON["NET"])} \
  nets && inside {for (i = 1; i < NF; i++) if ($$i == "(" && $$(i + 1) ~ /^spare_c/) print $$(i + 1)} \
  nets && inside && /;[[:space:]]*$$/ {inside = 0}' $(2) | sort -u

$(METAL_DIR)/%/route/routed.def $(METAL_DIR)/%/route/scratch.def $(METAL_DIR)/%/map/$(DESIGN).def \
$(METAL_DIR)/%/map/rerouted_nets.txt $(METAL_DIR)/%/map/extended_nets.txt $(METAL_DIR)/%/map/excluded.txt: \
    eco/%.patch $(METAL_START_DEF) $(METAL_SPARES) $(METAL_MAP_SCRIPTS) eco/hold_nets.tcl eco/route_nets.tcl \
    scripts/splice_nets.py
	@mkdir -p $(METAL_MAP) $(METAL_ROUTED)
	: > $(METAL_MAP)/excluded.txt
	@for round in $$(seq 1 $(METAL_ROUNDS)); do \
	  $(call SPARE_PATCH,$<,$(METAL_MAP),$(METAL_START_DEF),$*_,$(METAL_MAP)/excluded.txt) \
	    > $(METAL_MAP)/map.log 2>&1 || { cat $(METAL_MAP)/map.log; exit 1; }; \
	  SCRATCH_LEFS="$(METAL_LEFS)" SCRATCH_INPUT_DEF=$(METAL_MAP)/$(DESIGN).def \
	  SCRATCH_ROUTED_NETS=$(METAL_MAP)/rerouted_nets.txt SCRATCH_EXTENDED_NETS=$(METAL_MAP)/extended_nets.txt \
	  SCRATCH_DEF=$(METAL_ROUTED)/scratch.def \
	  $(LAYPNR) -exit eco/hold_nets.tcl > $(METAL_ROUTED)/hold.log 2>&1 || { tail -5 $(METAL_ROUTED)/hold.log; exit 1; }; \
	  grep '^held nets' $(METAL_ROUTED)/hold.log; \
	  if ! SCRATCH_LEFS="$(METAL_LEFS)" SCRATCH_DEF=$(METAL_ROUTED)/scratch.def \
	     SCRATCH_ROUTED_NETS=$(METAL_MAP)/rerouted_nets.txt SCRATCH_EXTENDED_NETS=$(METAL_MAP)/extended_nets.txt \
	     SCRATCH_LAYERS=$(METAL_ROUTE_LAYERS) SCRATCH_TOP_LAYER=$(METAL_ROUTE_TOP) \
	     SCRATCH_BLOCKAGE_MARGIN_UM=$(METAL_BLOCKAGE_UM) SCRATCH_DRC=$(METAL_ROUTED)/drc.rpt \
	     SCRATCH_ANTENNA=$(METAL_ROUTED)/antenna.rpt SCRATCH_ROUTED_DEF=$(METAL_ROUTED)/routed.def \
	     $(LAYPNR) -threads $(THREADS) -exit eco/route_nets.tcl > $(METAL_ROUTED)/route.log 2>&1; then \
	    shut=$$(sed -n 's/.*DRT-0073\] No access point for \(spare_c[0-9]*_[a-z0-9_]*\)\/.*/\1/p' $(METAL_ROUTED)/route.log); \
	    if [ -z "$$shut" ]; then tail -5 $(METAL_ROUTED)/route.log; exit 1; fi; \
	    echo "round $$round: $$shut has no pin access, mapped again without it"; \
	    echo $$shut >> $(METAL_MAP)/excluded.txt; \
	    continue; \
	  fi; \
	  rm -f $(METAL_ROUTED)/round.rpt; \
	  if $(call SPLICE,$(METAL_DIR)/$*,$(METAL_ROUTED)/routed.def,$(METAL_ROUTED)/drc.rpt,$(METAL_ROUTED)/round.def,$(METAL_ROUTED)/round.rpt) \
	       > $(METAL_ROUTED)/round.log 2>&1; then \
	    rm -f $(METAL_ROUTED)/round.def; \
	    echo "round $$round routed and spliced, spares left out: $$(wc -l < $(METAL_MAP)/excluded.txt)"; exit 0; \
	  fi; \
	  faults=$$(grep '^FAIL' $(METAL_ROUTED)/round.rpt || true); \
	  moved=$$(sed -n 's/^FAIL \(.*\): wiring on held layers changed .*/\1/p' $(METAL_ROUTED)/round.rpt); \
	  if [ -z "$$faults" ] || [ "$$(grep -c . <<< "$$faults")" -ne "$$(grep -c . <<< "$$moved")" ]; then \
	    cat $(METAL_ROUTED)/round.log; exit 1; fi; \
	  for net in $$moved; do \
	    grep -q -x -F "$$(sed 's/\\//g' <<< "$$net")" $(METAL_MAP)/extended_nets.txt \
	      || { cat $(METAL_ROUTED)/round.log; exit 1; }; \
	    spares=$$(comm -23 <($(call metal_net_spares,$$net,$(METAL_MAP)/$(DESIGN).def)) \
	                       <($(call metal_net_spares,$$net,$(METAL_START_DEF)))); \
	    if [ -z "$$spares" ]; then \
	      cat $(METAL_ROUTED)/round.log; echo "no spare of the patch on $$net"; exit 1; fi; \
	    echo "round $$round: held wiring of $$net changed, mapped again without" $$spares; \
	    printf '%s\n' $$spares >> $(METAL_MAP)/excluded.txt; \
	  done; \
	done; \
	echo "no routing after $(METAL_ROUNDS) rounds"; exit 1

# ============================================================================
# Drill netlist against the drill's RTL
# ============================================================================
# The spliced drill layout is written as Verilog and proved equal to a copy
# of the RTL with eco/drill_rtl.diff applied (ID 0x43485204 and FLAGS bit 17
# on the drill's spare flop), with the hints of B0's synthesis. The kept
# netlist, which lacks the drill, must end as a difference (exit 1) against
# the same RTL.
DRILL_EQUIV     := $(DRILL_DIR)/equiv
DRILL_RTL       := $(DRILL_EQUIV)/src
DRILL_REFERENCE := $(DRILL_EQUIV)/reference/$(DESIGN).v
DRILL_NETLIST   := $(DRILL_EQUIV)/netlist/$(DESIGN).v
DRILL_RTL_DIFF  := eco/drill_rtl.diff

$(DRILL_REFERENCE): $(RTL_FILES) $(DRILL_RTL_DIFF) tools/metal_only.mk
	rm -rf $(DRILL_RTL)
	@mkdir -p $(DRILL_RTL)
	cp -r rtl $(DRILL_RTL)/
	patch -p1 -d $(DRILL_RTL) --no-backup-if-mismatch < $(DRILL_RTL_DIFF)
	$(call reference,$(addprefix $(DRILL_RTL)/,$(RTL_FILES)))

$(DRILL_NETLIST): $(DRILL_DEF) eco/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_LEFS="$(METAL_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	$(LAYPNR) -exit eco/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }

# eqcheck pairs no register clocked through a clock gate that the golden
# lacks: the drill's flag behind its tied-on spare gate ended INCONCLUSIVE
# with the gate as a cell, as an enable, with the reset named, and with an
# always-on gate in the drill's RTL, and EQUIVALENT once the flop took the
# gate's own clock. The proof therefore reads a copy in which each spare
# gate whose GATE is on a tie-high output is taken out and its flops take
# its CLK net. The gate itself rests on the drill's spare count.
DRILL_BYPASSED := $(DRILL_EQUIV)/bypassed/$(DESIGN).v

$(DRILL_BYPASSED): $(DRILL_NETLIST) tools/gate_bypass.py
	@mkdir -p $(@D)
	$(PYTHON) tools/gate_bypass.py --netlist $< --out $@ | tee $(@D)/bypass.log
	@grep -q '^gate_bypass: [1-9][0-9]* tied-on' $(@D)/bypass.log || { echo "metal-drill-equiv: the drill tied on no spare gate"; exit 1; }

$(DRILL_EQUIV)/layout/verdict.txt: $(DRILL_BYPASSED) $(DRILL_REFERENCE) $(SYNTH_NETLIST) tools/equiv_job.py
	$(call prove,$(DRILL_EQUIV)/layout,$(DRILL_BYPASSED),$(DRILL_REFERENCE))

.PHONY: metal-drill-equiv metal-drill-equiv-fault
metal-drill-equiv: $(DRILL_EQUIV)/layout/verdict.txt
	@echo "drill layout netlist against the drill's RTL: $$(cat $<)"

metal-drill-equiv-fault: $(B0_DIR)/$(DESIGN).v $(DRILL_REFERENCE) $(SYNTH_NETLIST) tools/equiv_job.py
	$(call eqcheck_run,$(DRILL_EQUIV)/fault,$(B0_DIR)/$(DESIGN).v,$(DRILL_REFERENCE)) \
	if [ $$status -ne 1 ] || ! grep -q '^NOT-EQUIVALENT' $(DRILL_EQUIV)/fault/verdict.tmp; then \
	  echo "metal-drill-equiv-fault: the kept netlist did not fail as a difference against the drill's RTL"; exit 1; \
	fi; \
	grep -h 'suspect' $(DRILL_EQUIV)/fault/eqcheck.out | head -5; \
	echo "metal-drill-equiv-fault: the kept netlist fails as expected"
