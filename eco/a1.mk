# ============================================================================
# a1.mk : stepping A1 sources, synthesis, bench and RTL proof
# ============================================================================
A1_DIR         := $(BUILD)/a1
A1_SOURCE      := $(A1_DIR)/src
A1_DESIGN      := design_a1.json
A1_PATCHES     := eco/rtl.patch eco/bench.patch
A1_PATCH_LOG   := $(A1_SOURCE)/patch.log
A1_RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN)"))["files"]))' 2>/dev/null)
A1_ORIGINALS   := $(wildcard rtl/*.sv tb/*.sv) tb/run.sh $(shell find tests/cases -type f 2>/dev/null)

ifeq ($(strip $(A1_RTL_FILES)),)
  $(warning $(A1_DESIGN) lists no RTL files, so stepping A1 cannot be built)
endif

# ============================================================================
# Patched copy
# ============================================================================
# The copy is made whole from rtl/, tb/ and tests/. A hunk that applies only
# with an offset or fuzz fails like one that does not apply, because the
# patches must match the locked files exactly. The model and the vectors
# carry neither ID nor FLAGS, so they are copied unchanged. The copy's
# design.json is the A1 description with paths from the copy's root, which
# is where tb/run.sh reads it.
$(A1_PATCH_LOG): $(A1_PATCHES) $(A1_DESIGN) $(A1_ORIGINALS) eco/a1.mk
	rm -rf $(A1_SOURCE) $(A1_SOURCE).tmp
	@mkdir -p $(A1_SOURCE).tmp
	cp -r rtl tb tests $(A1_SOURCE).tmp/
	@for patch_file in $(A1_PATCHES); do \
	  echo "== $$patch_file" >> $(A1_SOURCE).tmp/patch.log; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(A1_SOURCE).tmp -i $(PROJECT)/$$patch_file \
	    >> $(A1_SOURCE).tmp/patch.log 2>&1 || { cat $(A1_SOURCE).tmp/patch.log; echo "a1-source: $$patch_file does not apply"; exit 1; }; \
	done
	@if grep -E -i 'offset|fuzz|fail|reject|ignor' $(A1_SOURCE).tmp/patch.log; then \
	  echo "a1-source: a patch does not apply cleanly"; exit 1; fi
	sed 's|"build/a1/src/|"|' $(A1_DESIGN) > $(A1_SOURCE).tmp/design.json
	mv $(A1_SOURCE).tmp $(A1_SOURCE)
	cat $@

.PHONY: a1-source a1-synth a1-bench
a1-source: $(A1_PATCH_LOG)

# ============================================================================
# Synthesis
# ============================================================================
# The same script and settings as stepping A0, on the patched RTL
A1_SYNTH_NETLIST := $(A1_DIR)/synth/$(DESIGN).v

$(A1_SYNTH_NETLIST): $(A1_PATCH_LOG) tools/synth.tcl $(wildcard constraints/*.sdc) $(CELLS_DIR)/cells.mk
	$(call synthesize,8,$(A1_RTL_FILES))

a1-synth: $(A1_SYNTH_NETLIST)
	@mkdir -p $(A1_DIR)/audit
	$(PYTHON) scripts/approved_list.py audit --cells $(CELLS_DIR) --netlist $< --report $(A1_DIR)/audit/synthesis.rpt
	cat $(A1_DIR)/synth/summary.txt

# ============================================================================
# Bench
# ============================================================================
# The patched bench runs from the copy's root, on the copy's RTL and vectors
a1-bench: $(A1_PATCH_LOG)
	$(A1_SOURCE)/tb/run.sh

# ============================================================================
# RTL difference against release 1.1
# ============================================================================
# Both versions are elaborated alike and every register is cut into its
# present state, shared by name, and its input pins. The proof then holds
# every output, every kit cell input and every common register's pins
# equal, except the next state of the bits below and the new register.
A1_PROOF_DIR := $(A1_DIR)/rtl_difference
A1_EXCLUDED  := u_register_file.response_data[0] u_register_file.response_data[1] u_register_file.response_data[16]
A1_NEW       := u_register_file.commit_applied
A1_PROOF_S   := 600

# $(1) work folder, $(2) revised RTL files
A1_PROOF = $(PYTHON) scripts/rtl_difference.py --top $(DESIGN) --reference $(RTL_FILES) --revised $(2) \
             $(foreach liberty,$(SLOW_LIBERTY) $(SRAM_SLOW),--liberty $(liberty)) \
             --excluded $(A1_EXCLUDED) --new $(A1_NEW) --timeout $(A1_PROOF_S) \
             --work $(1) --report $(1)/report.txt

$(A1_PROOF_DIR)/report.txt: $(A1_PATCH_LOG) $(RTL_FILES) scripts/rtl_difference.py
	rm -rf $(@D)
	$(call A1_PROOF,$(@D),$(A1_RTL_FILES)) > /dev/null || { cat $@ 2>/dev/null; exit 1; }

.PHONY: a1-rtl-difference a1-rtl-difference-fault
a1-rtl-difference: $(A1_PROOF_DIR)/report.txt
	cat $<

# ============================================================================
# Planted faults
# ============================================================================
# In copies of the patched RTL, ID bit 2 flipped and FLAGS bit 15 driven by
# the new flag must each fail the proof on that read data bit alone.
A1_FAULT_DIR := $(A1_DIR)/rtl_difference_fault
A1_FAULTS    := id_bit2:2 flags_bit15:15

a1-rtl-difference-fault: $(A1_PATCH_LOG) $(RTL_FILES) scripts/rtl_difference.py
	@for fault in $(A1_FAULTS); do \
	  name=$${fault%%:*}; bit=$${fault##*:}; folder=$(A1_FAULT_DIR)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder/src; cp -r $(A1_SOURCE)/rtl $$folder/src/; \
	  file=$$folder/src/rtl/register_file.sv; \
	  case $$name in \
	    id_bit2)    sed -i "s/32'h4348_5202/32'h4348_5206/" $$file ;; \
	    flags_bit15) sed -i "s/{15'd0, commit_applied, 4'd0, /{15'd0, commit_applied, commit_applied, 3'd0, /" $$file ;; \
	  esac; \
	  if cmp -s $$file $(A1_SOURCE)/rtl/register_file.sv; then \
	    echo "a1-rtl-difference-fault: $$name changed nothing in register_file.sv"; exit 1; fi; \
	  files=$$(echo "$(A1_RTL_FILES)" | sed "s|build/a1/src/|$$folder/src/|g"); \
	  if $(call A1_PROOF,$$folder/proof,$$files) > $$folder/proof.out 2>&1; then \
	    echo "a1-rtl-difference-fault: $$name passed the proof"; exit 1; fi; \
	  differing=$$(grep -c '^FAIL  differs: ' $$folder/proof/report.txt || true); \
	  if [ "$$differing" != 1 ] || ! grep -q "^FAIL  differs: u_register_file.response_data\[$$bit\].D\[0\]$$" $$folder/proof/report.txt; then \
	    cat $$folder/proof/report.txt; \
	    echo "a1-rtl-difference-fault: $$name did not fail on response_data[$$bit] alone"; exit 1; fi; \
	  grep '^FAIL  differs: ' $$folder/proof/report.txt; \
	  echo "a1-rtl-difference-fault: $$name fails as expected"; \
	done

# ============================================================================
# Flag faults in the bench
# ============================================================================
# Each fault is planted in a copy of the patched RTL, and the commit_applied
# run must fail on it: the clear winning over a set in its cycle, a clear by
# any FLAGS write, and the flag set when COMMIT is taken instead of when the
# map is copied.
A1_BENCH_FAULT_DIR := $(A1_DIR)/bench_fault
A1_BENCH_FAULTS    := clear_wins any_write_clears set_at_commit

A1_BENCH_FAULT_clear_wins       := s/(commit_applied & ~(flags_clear & data\[16\])) | map_copy;/(commit_applied | map_copy) \& ~(flags_clear \& data[16]);/
A1_BENCH_FAULT_any_write_clears := s/~(flags_clear & data\[16\])/~flags_clear/
A1_BENCH_FAULT_set_at_commit    := s/data\[16\])) | map_copy;/data[16])) | commit;/

$(A1_BENCH_FAULT_DIR)/%/bench.out: $(A1_PATCH_LOG)
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(A1_SOURCE)/rtl $(A1_SOURCE)/tb $(A1_SOURCE)/tests $(A1_SOURCE)/design.json $(@D)/
	sed -i '$(A1_BENCH_FAULT_$*)' $(@D)/rtl/register_file.sv
	@if cmp -s $(@D)/rtl/register_file.sv $(A1_SOURCE)/rtl/register_file.sv; then \
	  echo "a1-bench-fault: $* changed nothing in register_file.sv"; exit 1; fi
	$(@D)/tb/run.sh > $@.tmp 2>&1 || true
	mv $@.tmp $@

.PHONY: a1-bench-fault
a1-bench-fault: $(foreach fault,$(A1_BENCH_FAULTS),$(A1_BENCH_FAULT_DIR)/$(fault)/bench.out)
	@for fault in $(A1_BENCH_FAULTS); do \
	  result=$(A1_BENCH_FAULT_DIR)/$$fault/bench.out; \
	  if ! grep -q -E '^commit_applied +FAIL' $$result; then \
	    echo "a1-bench-fault: the commit_applied run did not fail on $$fault"; exit 1; fi; \
	  echo "a1-bench-fault: $$fault fails the commit_applied run"; \
	  grep -A 2 -E '^commit_applied +FAIL' $$result | tail -n +2; \
	done
