# ============================================================================
# equiv.mk : eqcheck proofs of the flow's netlists against the RTL
# ============================================================================
ifndef FLOW_RESULTS
  $(error tools/equiv.mk reads the layout paths of tools/flow.mk, so include it after that file)
endif

EQCHECK := eqcheck

EQUIV_DIR       := $(LAYOUT_BUILD)/equiv
EQUIV_REFERENCE := $(EQUIV_DIR)/reference/$(DESIGN).v
EQUIV_LIBERTY   := $(SLOW_LIBERTY) $(SRAM_SLOW)
EQUIV_LAYOUT_DB := $(FLOW_RESULTS)/3_place.odb
EQUIV_LAYOUT_V  := $(EQUIV_DIR)/layout/$(DESIGN).v

# ============================================================================
# Functional mode
# ============================================================================
# Scan is held off by its own inputs. scan_out is tied low in the RTL and
# driven by the chains in layout, so it leaves both sides of the proof.
EQUIV_CLOCKS        := $(shell $(PYTHON) -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))' 2>/dev/null)
EQUIV_HOLD          := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out

# ============================================================================
# Budgets
# ============================================================================
# The tool's own budget ends an undecided search with exit 2. The timeout
# only catches a run that hangs outside that budget.
EQUIV_WALL_S    := 300
EQUIV_TIMEOUT_S := 600
EQUIV_MEMORY_GB := 8

# ============================================================================
# Reference
# ============================================================================
# $(1) sources
define reference
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(foreach liberty,$(EQUIV_LIBERTY),--lib $(liberty)) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --threads $(THREADS) \
	  --findings $(@D)/findings.txt -o $@ $(1) > $(@D)/reference.log 2>&1
	@grep -v -E '^(wire|memory|module|file|box) |generated-by' $(@D)/findings.txt || true
endef

$(EQUIV_REFERENCE): $(RTL_FILES) design.json tools/equiv.mk
	$(call reference,$(RTL_FILES))

# ============================================================================
# Proof runs
# ============================================================================
# $(1) run folder, $(2) netlist, $(3) reference if not the current RTL's,
# $(4) synthesis stages for hints if not the design's.
# Leaves the exit code in status and the tool's verdict in verdict, for the
# recipe that follows.
define eqcheck_run
	$(PYTHON) tools/equiv_job.py --folder $(1) --top $(DESIGN) \
	  --reference $(or $(3),$(EQUIV_REFERENCE)) --netlist $(2) --hints $(or $(4),$(SYNTH_DIR)/stages) \
	  $(foreach liberty,$(EQUIV_LIBERTY),--liberty $(liberty)) \
	  $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) \
	  $(foreach held,$(EQUIV_HOLD),--hold $(held)) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	  --threads $(THREADS) --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB)
	@start=$$SECONDS; status=0; \
	( cd $$(realpath $(1)) && timeout $(EQUIV_TIMEOUT_S) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ) || status=$$?; \
	verdict=$$(grep -h -o 'Verdict: .*' $(1)/eqcheck.out | tail -1 | cut -d' ' -f2- || true); \
	echo "equiv $(notdir $(1)): exit $$status after $$((SECONDS - start)) s, $${verdict:-no verdict}"; \
	echo "$$verdict" > $(1)/verdict.tmp;
endef

# Only exit 0 with a verdict of EQUIVALENT passes; a difference, an
# undecided point, a refused input or a time-out fails.
define prove
	$(call eqcheck_run,$(1),$(2),$(3),$(4)) \
	if [ $$status -ne 0 ] || ! grep -q '^EQUIVALENT' $(1)/verdict.tmp; then \
	  grep -h 'diagnosis' $(1)/eqcheck.out | head -20; exit 1; \
	fi; \
	mv $(1)/verdict.tmp $@
endef

$(EQUIV_DIR)/synth/verdict.txt: $(SYNTH_NETLIST) $(EQUIV_REFERENCE) tools/equiv_job.py tools/equiv.mk
	$(call prove,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST))

$(EQUIV_LAYOUT_V): $(EQUIV_LAYOUT_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYPNR) -exit flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(EQUIV_DIR)/place/verdict.txt: $(EQUIV_LAYOUT_V) $(SYNTH_NETLIST) $(EQUIV_REFERENCE) tools/equiv_job.py tools/equiv.mk
	$(call prove,$(EQUIV_DIR)/place,$(EQUIV_LAYOUT_V))

# Both netlists are proved against the current RTL, every output and every
# register's function in func mode. Left out are shift mode and scan_out,
# glitches on clocks and resets and the crossings (control_rule off), the
# macros' insides (compared at their pins), and the RTL's assertions with
# the registers that only they read.
.PHONY: equiv equiv-synth equiv-place
equiv: equiv-synth equiv-place

equiv-synth: $(EQUIV_DIR)/synth/verdict.txt
	@echo "synthesized netlist: $$(cat $<)"

equiv-place: $(EQUIV_DIR)/place/verdict.txt
	@echo "placed netlist: $$(cat $<)"

# ============================================================================
# Altered netlist
# ============================================================================
# One NAND2 turned into a NOR2 in a copy of the synthesized netlist must end
# as a difference (exit 1), not as a pass or an undecided run. The NAND2 is
# the first that reads a register file net, since a gate deep in a Booth
# multiplier ran out of the wall budget undecided.
.PHONY: equiv-fault
equiv-fault: $(SYNTH_NETLIST) $(EQUIV_REFERENCE) tools/equiv_job.py
	@mkdir -p $(EQUIV_DIR)/altered
	perl -0777 -pe 's/sg13g2_nand2_1( \S+ \((?:(?!\);).)*?u_register_file\.)/sg13g2_nor2_1$$1/s' \
	  $(SYNTH_NETLIST) > $(EQUIV_DIR)/altered/$(DESIGN).v
	@if cmp -s $(SYNTH_NETLIST) $(EQUIV_DIR)/altered/$(DESIGN).v; then \
	  echo "equiv-fault: the netlist holds no sg13g2_nand2_1 to alter"; exit 1; \
	fi
	$(call eqcheck_run,$(EQUIV_DIR)/fault,$(EQUIV_DIR)/altered/$(DESIGN).v) \
	if [ $$status -ne 1 ] || ! grep -q '^NOT-EQUIVALENT' $(EQUIV_DIR)/fault/verdict.tmp; then \
	  echo "equiv-fault: the altered netlist did not fail as a difference"; exit 1; \
	fi; \
	grep -h 'suspect' $(EQUIV_DIR)/fault/eqcheck.out; \
	echo "equiv-fault: the altered netlist fails as expected"

# ============================================================================
# Release 1.0
# ============================================================================
# The proof is of release 1.3's RTL as its commit holds it, not of rtl/;
# make port-proof carries the chain from release 1.3 to the current RTL.
# The reference is built from the RTL of release 1.0 as git holds it, with
# the three files of stepping B0's register change (ID 0x43485203 and
# FLAGS bit 16) read from release 1.3, since that change is new function.
# make rtl-difference proves it against stepping A1. The implementation is
# release 1.3's RTL synthesized with the files that retime registers taken
# from release 1.0, since eqcheck proves no register that the new RTL adds
# or moves; make equiv-butterfly proves the butterfly against release 1.0
# and the bench judges it. Every other change from release 1.0 to 1.3, the
# lane, accumulator and output stream restructuring of the 160 MHz grade,
# is proved here.
EQUIV_RELEASE           := e5c667b
EQUIV_RELEASE_RTL       := $(EQUIV_DIR)/release_rtl/$(EQUIV_RELEASE)
EQUIV_RELEASE_REFERENCE := $(EQUIV_DIR)/release_reference/$(DESIGN).v
EQUIV_RELEASE_RETIMED   := rtl/radix4_butterfly.sv
EQUIV_RELEASE_CHANGED   := rtl/register_file.sv rtl/routing_stage.sv rtl/carrier_router.sv
EQUIV_B0                := b1e265d
EQUIV_B0_RTL            := $(EQUIV_DIR)/release_rtl/$(EQUIV_B0)
EQUIV_B0_NAMES          := $(shell git show $(EQUIV_B0):design.json 2>/dev/null | \
                             $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null)
EQUIV_HYBRID_NETLIST    := $(EQUIV_DIR)/release_hybrid/$(DESIGN).v
EQUIV_HYBRID_FILES       = $(foreach file,$(EQUIV_B0_NAMES),$(if $(filter $(file),$(EQUIV_RELEASE_RETIMED)),$(EQUIV_RELEASE_RTL)/$(file),$(EQUIV_B0_RTL)/$(file)))

# $(1) folder of the release files. The reference's sources, for the shell.
release_reference_files = $$(for file in $$(cat $(1)/files.txt); do \
  case " $(EQUIV_RELEASE_CHANGED) " in *" $$file "*) echo $(EQUIV_B0_RTL)/$$file ;; *) echo $(1)/$$file ;; esac; done)

$(EQUIV_RELEASE_RTL)/files.txt: tools/release_rtl.py tools/equiv.mk
	$(PYTHON) tools/release_rtl.py --commit $(EQUIV_RELEASE) --out $(@D)

$(EQUIV_B0_RTL)/files.txt: tools/release_rtl.py tools/equiv.mk
	$(PYTHON) tools/release_rtl.py --commit $(EQUIV_B0) --out $(@D)

$(EQUIV_RELEASE_REFERENCE): $(EQUIV_RELEASE_RTL)/files.txt $(EQUIV_B0_RTL)/files.txt
	$(call reference,$(call release_reference_files,$(EQUIV_RELEASE_RTL)))

$(EQUIV_HYBRID_NETLIST): $(SYNTH_INPUTS) $(EQUIV_RELEASE_RTL)/files.txt $(EQUIV_B0_RTL)/files.txt
	@test -n "$(EQUIV_B0_NAMES)" || { echo "equiv-release: design.json of $(EQUIV_B0) cannot be read"; exit 1; }
	$(call synthesize,8,$(EQUIV_HYBRID_FILES))

$(EQUIV_DIR)/release/verdict.txt: $(EQUIV_HYBRID_NETLIST) $(EQUIV_RELEASE_REFERENCE) tools/equiv_job.py tools/equiv.mk
	$(call prove,$(EQUIV_DIR)/release,$(EQUIV_HYBRID_NETLIST),$(EQUIV_RELEASE_REFERENCE),$(EQUIV_DIR)/release_hybrid/stages)

.PHONY: equiv-release
equiv-release: $(EQUIV_DIR)/release/verdict.txt
	@echo "RTL of $(EQUIV_B0) with release $(EQUIV_RELEASE)'s $(notdir $(EQUIV_RELEASE_RETIMED)) against release $(EQUIV_RELEASE) with B0's $(notdir $(EQUIV_RELEASE_CHANGED)): $$(cat $<)"

# ============================================================================
# Altered release RTL
# ============================================================================
# The APB slave's finish term turned from an AND into an OR, in a copy of the
# release RTL, must end as a difference (exit 1) against the unchanged
# hybrid netlist. A carry-in planted in the accumulator adder also ends as a
# difference, but its search takes most of the budget, so the shallower
# change is used.
EQUIV_RELEASE_FAULT := $(EQUIV_DIR)/release_fault
EQUIV_ALTERED_SLAVE := $(EQUIV_RELEASE_FAULT)/rtl/rtl/apb_slave.sv

$(EQUIV_RELEASE_FAULT)/reference/$(DESIGN).v: $(EQUIV_RELEASE_RTL)/files.txt $(EQUIV_B0_RTL)/files.txt tools/equiv.mk
	rm -rf $(EQUIV_RELEASE_FAULT)/rtl
	@mkdir -p $(EQUIV_RELEASE_FAULT)
	cp -r $(EQUIV_RELEASE_RTL) $(EQUIV_RELEASE_FAULT)/rtl
	sed -i 's/\(assign finish *= request\) & \(acknowledge_synced;\)/\1 | \2/' $(EQUIV_ALTERED_SLAVE)
	@if cmp -s $(EQUIV_RELEASE_RTL)/rtl/apb_slave.sv $(EQUIV_ALTERED_SLAVE); then \
	  echo "equiv-release-fault: the release APB slave holds no finish term to alter"; exit 1; \
	fi
	$(call reference,$(call release_reference_files,$(EQUIV_RELEASE_FAULT)/rtl))

.PHONY: equiv-release-fault
equiv-release-fault: $(EQUIV_HYBRID_NETLIST) $(EQUIV_RELEASE_FAULT)/reference/$(DESIGN).v tools/equiv_job.py
	$(call eqcheck_run,$(EQUIV_DIR)/release_altered,$(EQUIV_HYBRID_NETLIST),$(EQUIV_RELEASE_FAULT)/reference/$(DESIGN).v,$(EQUIV_DIR)/release_hybrid/stages) \
	if [ $$status -ne 1 ] || ! grep -q '^NOT-EQUIVALENT' $(EQUIV_DIR)/release_altered/verdict.tmp; then \
	  echo "equiv-release-fault: the altered release RTL did not fail as a difference"; exit 1; \
	fi; \
	grep -h 'suspect' $(EQUIV_DIR)/release_altered/eqcheck.out; \
	echo "equiv-release-fault: the altered release RTL fails as expected"
