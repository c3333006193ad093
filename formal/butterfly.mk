# ============================================================================
# butterfly.mk : sequential proof of the butterfly against release 1.0
# ============================================================================
BUTTERFLY_DIR         := $(BUILD)/formal/butterfly
BUTTERFLY_RELEASE     := e5c667b
BUTTERFLY_RELEASE_RTL := $(BUTTERFLY_DIR)/release/radix4_butterfly_release.sv
BUTTERFLY_FAULT_RTL   := $(BUTTERFLY_DIR)/fault/radix4_butterfly.sv
BUTTERFLY_SOURCES     := formal/butterfly.sby formal/butterfly_miter.sv formal/clock_gate.sv formal/butterfly.mk

# The solver's own limit ends a run as TIMEOUT. The outer timeout only
# catches a run that hangs outside it.
BUTTERFLY_TIMEOUT_S := 1500

# The proof is k-induction on the outputs and the place relation. PDR on the
# outputs alone proves them too, but its time varies between 3 and over 20
# minutes, so it has a target of its own. k-induction on the outputs alone
# cannot close and is kept to show its exit.
BUTTERFLY_PROOFS := forward_relation inverse_relation forward_cover inverse_cover
BUTTERFLY_PDR    := forward_pdr inverse_pdr
BUTTERFLY_TRIALS := forward_induction inverse_induction
BUTTERFLY_FAULTS := fault_pdr fault_relation

# ============================================================================
# Sources
# ============================================================================
# Release 1.0's butterfly as git holds it, renamed so that both versions can
# be read together
$(BUTTERFLY_RELEASE_RTL): formal/butterfly.mk
	@mkdir -p $(@D)
	git rev-parse --verify --quiet $(BUTTERFLY_RELEASE)^{commit} > /dev/null || \
	  { echo "commit $(BUTTERFLY_RELEASE) is not in this checkout (a shallow clone needs git fetch --unshallow)"; exit 1; }
	git show $(BUTTERFLY_RELEASE):rtl/radix4_butterfly.sv \
	  | sed 's/^module radix4_butterfly #/module radix4_butterfly_release #/' > $@.tmp
	grep -q '^module radix4_butterfly_release #' $@.tmp
	mv $@.tmp $@

# One rotation step changed: place 1 of the imaginary sums loads from place 3
$(BUTTERFLY_FAULT_RTL): rtl/radix4_butterfly.sv formal/butterfly.mk
	@mkdir -p $(@D)
	sed 's/^\(  assign load_im\[1\] = \)sum_im\[2\];/\1sum_im[3];/' $< > $@.tmp
	! cmp -s $< $@.tmp || { echo "rtl/radix4_butterfly.sv holds no rotation step to change"; exit 1; }
	mv $@.tmp $@

# ============================================================================
# Runs
# ============================================================================
# Each run has its own folder, since runs of one job that share a folder
# share one status database and collide when they start together. sby
# resolves the job's files from the folder it starts in.
define butterfly_run
	@mkdir -p $(@D)
	@start=$$SECONDS; status=0; \
	( cd formal && timeout $(BUTTERFLY_TIMEOUT_S) sby -f -d $(@D)/sby butterfly.sby $* ) > $(@D)/sby.out 2>&1 || status=$$?; \
	echo "butterfly $*: exit $$status after $$((SECONDS - start)) s, $$(grep -o 'DONE ([A-Z]*' $(@D)/sby.out | tail -1 | cut -c7-)"; \
	echo $$status > $@
endef

$(addprefix $(BUTTERFLY_DIR)/,$(addsuffix /exit.txt,$(BUTTERFLY_PROOFS) $(BUTTERFLY_PDR) $(BUTTERFLY_TRIALS))): \
  $(BUTTERFLY_DIR)/%/exit.txt: $(BUTTERFLY_SOURCES) $(BUTTERFLY_RELEASE_RTL) rtl/radix4_butterfly.sv
	$(butterfly_run)

$(addprefix $(BUTTERFLY_DIR)/,$(addsuffix /exit.txt,$(BUTTERFLY_FAULTS))): \
  $(BUTTERFLY_DIR)/%/exit.txt: $(BUTTERFLY_SOURCES) $(BUTTERFLY_RELEASE_RTL) $(BUTTERFLY_FAULT_RTL)
	$(butterfly_run)

# ============================================================================
# Reports
# ============================================================================
# Every listed run must give its expected verdict. An undecided run, a
# time-out or a missing verdict fails the report.
BUTTERFLY_REPORT = $(PYTHON) formal/proof_report.py --folder $(BUTTERFLY_DIR) --report $(BUTTERFLY_DIR)/$(1) \
                     --title $(2) $(foreach run,$(3),--expect $(run)=$(4))

# The proofs cover radix4_butterfly alone, the current RTL against release
# 1.0's, forward and inverse, unbounded, with scan off. They assume inputs
# at least four cycles apart and index 0 for the first input after a reset.
# The top level's spacing and first-index assertions check both in every
# RTL run, but no proof shows that the sequencer keeps them. The transform
# register, the drain and the banks around the butterfly are proved against
# the release by make equiv-release, which takes the release's butterfly.
.PHONY: equiv-butterfly equiv-butterfly-fault equiv-butterfly-pdr equiv-butterfly-induction
equiv-butterfly: $(addprefix $(BUTTERFLY_DIR)/,$(addsuffix /exit.txt,$(BUTTERFLY_PROOFS))) formal/proof_report.py
	$(call BUTTERFLY_REPORT,report.txt,"radix4_butterfly: release $(BUTTERFLY_RELEASE) against the current RTL",$(BUTTERFLY_PROOFS),PASS)

# The planted fault must end as a counterexample under both engines
equiv-butterfly-fault: $(addprefix $(BUTTERFLY_DIR)/,$(addsuffix /exit.txt,$(BUTTERFLY_FAULTS))) formal/proof_report.py
	$(call BUTTERFLY_REPORT,fault_report.txt,"radix4_butterfly: release $(BUTTERFLY_RELEASE) against the planted fault",$(BUTTERFLY_FAULTS),FAIL)

equiv-butterfly-pdr: $(addprefix $(BUTTERFLY_DIR)/,$(addsuffix /exit.txt,$(BUTTERFLY_PDR))) formal/proof_report.py
	$(call BUTTERFLY_REPORT,pdr_report.txt,"radix4_butterfly: PDR on the outputs alone",$(BUTTERFLY_PDR),PASS)

# Ends undecided, so this target fails
equiv-butterfly-induction: $(addprefix $(BUTTERFLY_DIR)/,$(addsuffix /exit.txt,$(BUTTERFLY_TRIALS))) formal/proof_report.py
	$(call BUTTERFLY_REPORT,induction_report.txt,"radix4_butterfly: k-induction on the outputs alone",$(BUTTERFLY_TRIALS),PASS)
