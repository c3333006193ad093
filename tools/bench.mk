# ============================================================================
# bench.mk : router testbench runs and planted faults with poppy
# ============================================================================
ifndef SIM_OPTIONS
  $(error tools/bench.mk reads the options of tools/sim.mk, so include it after that file)
endif

BENCH_DIR     := $(BUILD)/bench_sim
BENCH_SOURCES := tb/apb_master.sv tb/stream_source.sv tb/stream_sink.sv tb/carrier_router_tb.sv
BENCH_RUNS    := $(shell $(PYTHON) -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' 2>/dev/null)
# Stepping C1 runs its 175 MHz grade too
BENCH_PERIODS := 7.2727 6.25 $(if $(GRADE_175),5.714)

ifeq ($(strip $(BENCH_RUNS)),)
  $(warning $(DESIGN_FILE) lists no bench runs)
endif

# $(1) run folder, $(2) RTL files, $(3) run, $(4) clk period. A run passes on
# exit 0 with BENCH PASS as its last line. Leaves status and last.
define bench_run
	$(call simulate,$(1),carrier_router_tb,$(2) $(KIT_MODELS) $(BENCH_SOURCES),$(SIM_OPTIONS) +test=$(3) +period_ns=$(4)) \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -n 1);
endef

# ============================================================================
# Every run at every grade
# ============================================================================
.PHONY: bench-sim
bench-sim:
	@failed=0; \
	for period in $(BENCH_PERIODS); do \
	  for run in $(BENCH_RUNS); do \
	    $(call bench_run,$(BENCH_DIR)/$$period/$$run,$(RTL_FILES),$$run,$$period) \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	      failed=1; grep -m 5 -E '^(BENCH FAIL|ERROR)' $(BENCH_DIR)/$$period/$$run/run.log | sed 's/^/  /'; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench-sim: FAIL"; exit 1; fi; \
	echo "bench-sim: PASS"

# ============================================================================
# Flag faults
# ============================================================================
# Each fault is planted in a copy of the RTL, and the commit_applied run
# must fail on it at every grade with the message named here: the clear winning over a set
# in its cycle, a clear by any FLAGS write, and the flag set when COMMIT is
# taken instead of when the map is copied.
BENCH_FAULT_DIR := $(BENCH_DIR)/fault
BENCH_FAULTS    := clear_wins any_write_clears set_at_commit

BENCH_FAULT_clear_wins       := s/(commit_applied & ~(flags_clear & data\[16\])) | map_copy;/(commit_applied | map_copy) \& ~(flags_clear \& data[16]);/
BENCH_FAULT_any_write_clears := s/~(flags_clear & data\[16\])/~flags_clear/
BENCH_FAULT_set_at_commit    := s/data\[16\])) | map_copy;/data[16])) | commit;/

BENCH_MESSAGE_clear_wins       := COMMIT_APPLIED and UNDERRUN\[0\] differ
BENCH_MESSAGE_any_write_clears := FLAGS after a write of zero
BENCH_MESSAGE_set_at_commit    := FLAGS with a commit pending

.PHONY: bench-fault
bench-fault:
	@for fault in $(BENCH_FAULTS); do \
	  folder=$(BENCH_FAULT_DIR)/$$fault; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	  case $$fault in \
	    clear_wins)       sed -i '$(BENCH_FAULT_clear_wins)' $$folder/rtl/register_file.sv; message='$(BENCH_MESSAGE_clear_wins)' ;; \
	    any_write_clears) sed -i '$(BENCH_FAULT_any_write_clears)' $$folder/rtl/register_file.sv; message='$(BENCH_MESSAGE_any_write_clears)' ;; \
	    set_at_commit)    sed -i '$(BENCH_FAULT_set_at_commit)' $$folder/rtl/register_file.sv; message='$(BENCH_MESSAGE_set_at_commit)' ;; \
	  esac; \
	  if cmp -s $$folder/rtl/register_file.sv rtl/register_file.sv; then \
	    echo "bench-fault: $$fault changed nothing in register_file.sv"; exit 1; fi; \
	  for period in $(BENCH_PERIODS); do \
	    $(call bench_run,$$folder/$$period,$(addprefix $$folder/,$(RTL_FILES)),commit_applied,$$period) \
	    if [ "$$last" = "BENCH PASS" ] || ! grep -q "^BENCH FAIL: .*$$message" $$folder/$$period/run.log; then \
	      grep -m 5 '^BENCH FAIL' $$folder/$$period/run.log; \
	      echo "bench-fault: the commit_applied run at $$period ns did not fail on $$fault as expected"; exit 1; fi; \
	    grep -m 1 "^BENCH FAIL: .*$$message" $$folder/$$period/run.log | sed 's/^/  /'; \
	    echo "bench-fault: $$fault fails the commit_applied run at $$period ns"; \
	  done; \
	done

# ============================================================================
# First butterfly index
# ============================================================================
# The butterfly's index is inverted in bit 0 in a copy of the RTL, so the
# first input after a reset has index 1. The workload run must stop on the
# first-index assertion of every analysis and synthesis butterfly, ahead of
# any other assertion.
FIRST_INDEX_FAULT_DIR := $(BENCH_DIR)/first_index_fault
FIRST_INDEX_CHECKS    := $(foreach stream,0 1 2 3,g_check[$(stream)].analysis_first_index g_check[$(stream)].synthesis_first_index)

.PHONY: first-index-fault
first-index-fault:
	@folder=$(FIRST_INDEX_FAULT_DIR); \
	rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	sed -i 's/^\(    \.input_index   (input_index\))/\1 ^ 2'"'"'d1)/' $$folder/rtl/transform_unit.sv; \
	if cmp -s $$folder/rtl/transform_unit.sv rtl/transform_unit.sv; then \
	  echo "first-index-fault: transform_unit.sv has no butterfly index to alter"; exit 1; fi; \
	$(call bench_run,$$folder/run,$(addprefix $$folder/,$(RTL_FILES)),workload,7.2727) \
	grep -A 1 'concurrent assertion failed' $$folder/run/run.log | grep -o 'Scope: .*' > $$folder/failed.txt || true; \
	if [ $$status -eq 0 ]; then echo "first-index-fault: the workload run passed"; exit 1; fi; \
	for check in $(FIRST_INDEX_CHECKS); do \
	  if ! grep -q -F "dut.$$check" $$folder/failed.txt; then \
	    echo "first-index-fault: $$check did not fail"; exit 1; fi; \
	done; \
	if head -n 8 $$folder/failed.txt | grep -v -q '_first_index$$'; then \
	  head -n 8 $$folder/failed.txt; echo "first-index-fault: another assertion failed first"; exit 1; fi; \
	head -n 2 $$folder/failed.txt | sed 's/^/  /'; \
	echo "first-index-fault: the first-index assertion of all 8 butterflies fails as expected"
