# ============================================================================
# rtl_difference.mk : stepping B0 RTL proved against stepping A1
# ============================================================================
# The proof is of release 1.3's RTL as its commit holds it, not of rtl/.
# make port-proof carries the chain from release 1.3 to the current RTL.
B0_PROOF_DIR     := $(BUILD)/rtl_difference
B0_A1_COMMIT     := 0d07689
B0_A1_SOURCE     := $(B0_PROOF_DIR)/a1
B0_A1_FILES_LIST := $(B0_A1_SOURCE)/files.txt
B0_COMMIT        := b1e265d
B0_SOURCE        := $(B0_PROOF_DIR)/b0
B0_FILES_LIST    := $(B0_SOURCE)/files.txt
B0_EXCLUDED      := u_register_file.response_data[0]
B0_PROOF_S       := 600

# ============================================================================
# Stepping A1 from release 1.2
# ============================================================================
# Release 1.2's rtl/ with its eco/rtl.patch applied, as git holds them. A
# hunk that applies only with an offset or fuzz fails like one that does not
# apply, so the reference is exactly the RTL that A1 was built from.
$(B0_A1_FILES_LIST): formal/rtl_difference.mk
	rm -rf $(B0_A1_SOURCE)
	@mkdir -p $(B0_A1_SOURCE)
	@git rev-parse --verify --quiet $(B0_A1_COMMIT)^{commit} > /dev/null || \
	  { echo "rtl-difference: commit $(B0_A1_COMMIT) of release 1.2 is not in this checkout (a shallow clone needs git fetch --unshallow)"; exit 1; }
	git archive $(B0_A1_COMMIT) rtl eco/rtl.patch design.json | tar -x -C $(B0_A1_SOURCE)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(B0_A1_SOURCE) -i eco/rtl.patch \
	  > $(B0_A1_SOURCE)/patch.log 2>&1 || { cat $(B0_A1_SOURCE)/patch.log; echo "rtl-difference: eco/rtl.patch of $(B0_A1_COMMIT) does not apply"; exit 1; }
	@if grep -E -i 'offset|fuzz|fail|reject|ignor' $(B0_A1_SOURCE)/patch.log; then \
	  echo "rtl-difference: eco/rtl.patch of $(B0_A1_COMMIT) does not apply cleanly"; exit 1; fi
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(B0_A1_SOURCE)/design.json"))["files"]))' > $@.tmp
	mv $@.tmp $@

# ============================================================================
# Stepping B0 from release 1.3
# ============================================================================
$(B0_FILES_LIST): formal/rtl_difference.mk
	rm -rf $(B0_SOURCE)
	@mkdir -p $(B0_SOURCE)
	@git rev-parse --verify --quiet $(B0_COMMIT)^{commit} > /dev/null || \
	  { echo "rtl-difference: commit $(B0_COMMIT) of release 1.3 is not in this checkout (a shallow clone needs git fetch --unshallow)"; exit 1; }
	git archive $(B0_COMMIT) rtl design.json | tar -x -C $(B0_SOURCE)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(B0_SOURCE)/design.json"))["files"]))' > $@.tmp
	mv $@.tmp $@

# ============================================================================
# Proof
# ============================================================================
# Both versions are elaborated alike and every register is cut into its
# present state, shared by name, and its input pins. The proof holds every
# output, every kit cell input and every register's pins equal, except the
# next state of read data bit 0, where ID moves from 0x43485202 to
# 0x43485203. Assertions and the registers that only they read are dropped.
# $(1) work folder, $(2) revised RTL files
B0_PROOF = $(PYTHON) scripts/rtl_difference.py --top $(DESIGN) \
             --reference $$(sed 's|^|$(B0_A1_SOURCE)/|' $(B0_A1_FILES_LIST)) --revised $(2) \
             $(foreach liberty,$(SLOW_LIBERTY) $(SRAM_SLOW),--liberty $(liberty)) \
             --excluded $(B0_EXCLUDED) --timeout $(B0_PROOF_S) \
             --work $(1) --report $(1)/report.txt

$(B0_PROOF_DIR)/proof/report.txt: $(B0_A1_FILES_LIST) $(B0_FILES_LIST) scripts/rtl_difference.py
	rm -rf $(@D)
	$(call B0_PROOF,$(@D),$$(sed 's|^|$(B0_SOURCE)/|' $(B0_FILES_LIST))) > /dev/null || { cat $@ 2>/dev/null; exit 1; }

.PHONY: rtl-difference rtl-difference-fault
rtl-difference: $(B0_PROOF_DIR)/proof/report.txt
	cat $<

# ============================================================================
# Planted bits
# ============================================================================
# In copies of release 1.3's RTL, ID bit 2 flipped and FLAGS bit 15 driven by
# COMMIT_APPLIED must each fail the proof on that read data bit alone.
B0_FAULT_DIR := $(B0_PROOF_DIR)/fault
B0_FAULTS    := id_bit2:2 flags_bit15:15

rtl-difference-fault: $(B0_A1_FILES_LIST) $(B0_FILES_LIST) scripts/rtl_difference.py
	@for fault in $(B0_FAULTS); do \
	  name=$${fault%%:*}; bit=$${fault##*:}; folder=$(B0_FAULT_DIR)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder/src; cp -r $(B0_SOURCE)/rtl $$folder/src/; \
	  file=$$folder/src/rtl/register_file.sv; \
	  case $$name in \
	    id_bit2)     sed -i "s/32'h4348_5203/32'h4348_5207/" $$file ;; \
	    flags_bit15) sed -i "s/{15'd0, commit_applied, 4'd0, /{15'd0, commit_applied, commit_applied, 3'd0, /" $$file ;; \
	  esac; \
	  if cmp -s $$file $(B0_SOURCE)/rtl/register_file.sv; then \
	    echo "rtl-difference-fault: $$name changed nothing in register_file.sv"; exit 1; fi; \
	  files=$$(for rtl_file in $$(cat $(B0_FILES_LIST)); do echo $$folder/src/$$rtl_file; done); \
	  if $(call B0_PROOF,$$folder/proof,$$files) > $$folder/proof.out 2>&1; then \
	    echo "rtl-difference-fault: $$name passed the proof"; exit 1; fi; \
	  differing=$$(grep -c '^FAIL  differs: ' $$folder/proof/report.txt || true); \
	  if [ "$$differing" != 1 ] || ! grep -q "^FAIL  differs: u_register_file.response_data\[$$bit\].D\[0\]$$" $$folder/proof/report.txt; then \
	    cat $$folder/proof/report.txt; \
	    echo "rtl-difference-fault: $$name did not fail on response_data[$$bit] alone"; exit 1; fi; \
	  grep '^FAIL  ' $$folder/proof/report.txt; \
	  echo "rtl-difference-fault: $$name fails as expected"; \
	done
