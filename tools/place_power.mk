# ============================================================================
# place_power.mk : placed netlist, workload runs and power session
# ============================================================================
ifndef PLACE_POWER_DIR
  $(error tools/place_power.mk reads the settings of scripts/place_power.mk, so include that file)
endif

# A settings file without a stage reads the placed database
PLACE_POWER_ODB ?= $(FLOW_RESULTS)/3_place.odb

# The placed or clock tree database as Verilog
$(PLACE_POWER_NETLIST): $(PLACE_POWER_ODB)
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@.tmp $(LAYPNR) -exit flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -5 $(@D)/write_netlist.log; exit 1; }
	mv $@.tmp $@

# The whole workload run on the placed netlist, from X, without cell delays
$(PLACE_POWER_DIR)/%/bench.log: $(PLACE_POWER_NETLIST) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) $(PLACE_POWER_NETLIST) $(BENCH_SOURCES) > $(@D)/sources.f
	timeout $(SIM_TIMEOUT_S) $(POPPY) sim -f $(@D)/sources.f --top $(PLACE_POWER_BENCH_TOP) $(NETLIST_OPTIONS) \
	  +test=workload +period_ns=$(PLACE_POWER_PERIOD_$*) > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	mv $@.tmp $@

# The same run again, recording the activity from the window's start and
# stopped at its end. The simulator then exits 1, and its status file must
# name the time-out and nothing else.
$(PLACE_POWER_DIR)/%/activity.saif: $(PLACE_POWER_DIR)/%/window.txt
	read start end < $<; status=0; \
	timeout $(SIM_TIMEOUT_S) $(POPPY) sim -f $(@D)/sources.f --top $(PLACE_POWER_BENCH_TOP) $(NETLIST_OPTIONS) \
	  +test=workload +period_ns=$(PLACE_POWER_PERIOD_$*) --activity $@.tmp --activity-scope $(PLACE_POWER_SCOPE) \
	  --activity-from $$start -timeout $$end --status $(@D)/window_status.txt --status-ended \
	  > $(@D)/window.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qx 'stopped 0' $(@D)/window_status.txt \
	   || ! grep -qx "timeout [0-9]*" $(@D)/window_status.txt; then \
	  tail -5 $(@D)/window.log; cat $(@D)/window_status.txt; echo "the window run did not end at its time-out"; exit 1; \
	fi
	mv $@.tmp $@

# Power at the typical corner on placement parasitics
$(PLACE_POWER_DIR)/%/instances.tsv: $(PLACE_POWER_ODB) $(PLACE_POWER_DIR)/%/activity.tsv \
                                    $(PLACE_POWER_HOME)/scripts/place_power.tcl $(wildcard constraints/*.sdc)
	POWER_LIBERTY="$(PLACE_POWER_LIBERTY)" POWER_ODB=$< POWER_SDC=constraints/func.sdc \
	CLK_PERIOD_NS=$(PLACE_POWER_PERIOD_$*) PLATFORM_DIR=$(PLATFORM_DIR) POWER_ACTIVITY=$(@D)/activity.tsv \
	POWER_MISSING=$(@D)/missing.txt POWER_UNANNOTATED=$(@D)/unannotated.txt POWER_INSTANCES=$@.tmp \
	$(LAYPNR) -threads $(THREADS) -exit $(PLACE_POWER_HOME)/scripts/place_power.tcl > $(@D)/session.log 2>&1 \
	  || { tail -5 $(@D)/session.log; exit 1; }
	mv $@.tmp $@
