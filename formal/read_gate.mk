# ============================================================================
# read_gate.mk : SRAM pair read-data gate held open, proof and fault
# ============================================================================
# The job names the altered copies by their place under build/, so the
# folder stays there under either stepping.
READ_GATE_DIR     := $(PROJECT)/build/formal/read_gate
READ_GATE_RTL     := rtl/c0/sram_1p_256x64.sv
READ_GATE_SOURCES := formal/read_gate.sby formal/read_gate_miter.sv formal/sram_macro_256x64.sv \
                     formal/sram_port.sv formal/clock_gate.sv formal/read_gate.mk
READ_GATE_PROOFS  := held_open_pdr held_open_induction
READ_GATE_FAULTS  := fault_pdr
READ_GATE_TIMEOUT_S := 900

# ============================================================================
# Altered copies
# ============================================================================
# held_open is the surviving mutant of the sign-off draw (the read-data
# gate's flag stuck at 1). fault never opens the gate after a clear, so the
# read data goes stale and the proof must fail.
READ_GATE_EDIT_held_open := 1'b1
READ_GATE_EDIT_fault     := 1'b0

$(READ_GATE_DIR)/%/sram_1p_256x64_altered.sv: $(READ_GATE_RTL) formal/read_gate.mk
	@mkdir -p $(@D)
	sed -e 's/^module sram_1p_256x64 (/module sram_1p_256x64_altered (/' \
	    -e "s/access_done <= memory_enable;/access_done <= $(READ_GATE_EDIT_$*);/" $< > $@.tmp
	@test $$(diff $< $@.tmp | grep -c '^>') -eq 2 || { echo "$(READ_GATE_RTL) holds no read-data flag to alter"; exit 1; }
	mv $@.tmp $@

# ============================================================================
# Runs
# ============================================================================
define read_gate_run
	@mkdir -p $(@D)
	@start=$$SECONDS; status=0; \
	( cd formal && timeout $(READ_GATE_TIMEOUT_S) sby -f -d $(@D)/sby read_gate.sby $* ) > $(@D)/sby.out 2>&1 || status=$$?; \
	echo "read gate $*: exit $$status after $$((SECONDS - start)) s, $$(grep -o 'DONE ([A-Z]*' $(@D)/sby.out | tail -1 | cut -c7-)"; \
	echo $$status > $@
endef

$(addprefix $(READ_GATE_DIR)/,$(addsuffix /exit.txt,$(READ_GATE_PROOFS))): \
  $(READ_GATE_DIR)/%/exit.txt: $(READ_GATE_SOURCES) $(READ_GATE_RTL) $(READ_GATE_DIR)/held_open/sram_1p_256x64_altered.sv
	$(read_gate_run)

$(addprefix $(READ_GATE_DIR)/,$(addsuffix /exit.txt,$(READ_GATE_FAULTS))): \
  $(READ_GATE_DIR)/%/exit.txt: $(READ_GATE_SOURCES) $(READ_GATE_RTL) $(READ_GATE_DIR)/fault/sram_1p_256x64_altered.sv
	$(read_gate_run)

# ============================================================================
# Verdicts
# ============================================================================
# The wrapper of C0's delay-line pairs against a copy whose read-data
# register loads in every cycle, both on one macro, with scan off and any
# inputs. The macro is the proofs' port model, whose read data changes only
# on an edge with its enable and read enable high, as the kit's model does.
# Read data must be equal from the second edge of a clear on. Only a run
# that ends PASS, or FAIL for the fault, counts.
# $(1) runs, $(2) expected verdict
define read_gate_verdicts
	@failed=0; \
	for run in $(1); do \
	  verdict=$$(grep -o 'DONE ([A-Z]*' $(READ_GATE_DIR)/$$run/sby.out | tail -1 | cut -c7-); \
	  echo "$$run: $${verdict:-no verdict}, expected $(2)"; \
	  [ "$$verdict" = $(2) ] || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: read-gate-proof read-gate-proof-fault
read-gate-proof: $(addprefix $(READ_GATE_DIR)/,$(addsuffix /exit.txt,$(READ_GATE_PROOFS)))
	$(call read_gate_verdicts,$(READ_GATE_PROOFS),PASS)
	@echo "read-gate-proof: the held-open read-data gate changes no read data"

read-gate-proof-fault: $(addprefix $(READ_GATE_DIR)/,$(addsuffix /exit.txt,$(READ_GATE_FAULTS)))
	$(call read_gate_verdicts,$(READ_GATE_FAULTS),FAIL)
	@grep -h 'failed assertion' $(READ_GATE_DIR)/fault_pdr/sby.out | sed 's/^.*summary: */  /'
	@echo "read-gate-proof-fault: the gate that never opens fails as expected"
