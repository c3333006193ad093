# ============================================================================
# c1_proof.mk : stepping C1 proved against C0 at the ports
# ============================================================================
# Both versions come from this checkout's design descriptions, whatever
# STEPPING says, and the reports go under C1's build folder. The file list
# and clock gate helpers are those of the C0 proof, included before this one.
C1_PROOF_DIR      := $(PROJECT)/build/c1/proof
C1_PROOF_DESIGNS  := design_c0.json design_c1.json
C1_PROOF_MAP      := formal/c1_macro_map.txt
C1_PROOF_REGISTERS := formal/c1_registers.txt
C1_PROOF_STIMULUS := formal/c0_stimulus.txt
C1_PROOF_SOURCES  := formal/c1_proof.py formal/c0_proof.py formal/port_proof.py formal/sram_port.sv formal/clock_gate.sv \
                     formal/c1_proof.mk $(C1_PROOF_STIMULUS) $(C1_PROOF_MAP) $(C1_PROOF_REGISTERS) $(C1_PROOF_DESIGNS)

C1_PROOF_C0_RTL   := $(call c0_proof_list,design_c0.json,files)
C1_PROOF_C1_RTL   := $(call c0_proof_list,design_c1.json,files)
C1_PROOF_LIBERTY  := $(foreach sram,$(sort $(call c0_proof_list,design_c0.json,macros) $(call c0_proof_list,design_c1.json,macros)), \
                       $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# The engines, depth, simulation and limits are the C0 proof's: CI runs
# k-induction beside the 1,000-cycle simulation, the full run k-induction
# beside PDR.
C1_PROOF_CI_S      := $(C0_PROOF_CI_S)
C1_PROOF_CI_WALL_S := $(C0_PROOF_CI_WALL_S)
C1_FAULT_WALL_S    := $(C0_FAULT_WALL_S)
C1_PROOF_FULL_S    := $(C0_PROOF_FULL_S)

# func mode: scan_en and test_mode held low. rst_n is low for its minimum of
# 8 clk cycles and free after; presetn and every other input are free. The
# APB slave is the same RTL in both and is cut at its pins.
# $(1) work folder, $(2) C1 RTL files, $(3) sby tasks, $(4) limit of each
# task (s), $(5) simulated cycles or 0
C1_PROOF = $(PYTHON) formal/c1_proof.py --names C0,C1 --top $(DESIGN) \
             --reference $(call c0_proof_files,$(C1_PROOF_C0_RTL)) --revised $(call c0_proof_files,$(2)) \
             $(foreach liberty,$(C1_PROOF_LIBERTY),--liberty $(liberty)) --cut apb_slave \
             --macro-map $(C1_PROOF_MAP) --correspondence $(C1_PROOF_REGISTERS) \
             --hold scan_en=0 --hold test_mode=0 --reset rst_n=0 --reset-cycles 8 \
             $(foreach task,$(3),--engine '$(C0_ENGINE_$(task))') --depth $(C0_PROOF_DEPTH) --timeout $(4) \
             --simulate $(5) --stimulus $(C1_PROOF_STIMULUS) \
             --sram-model formal/sram_port.sv --work $(1) --report $(1)/report.txt

define c1_proof_inputs
	@[ -n "$(C1_PROOF_C0_RTL)" ] && [ -n "$(C1_PROOF_C1_RTL)" ] && [ -n "$(strip $(C1_PROOF_LIBERTY))" ] || \
	  { echo "c1-proof: design_c0.json or design_c1.json lists no RTL files or macros"; exit 1; }
	@for file in $(C1_PROOF_LIBERTY); do [ -f $$file ] || { echo "c1-proof: no Liberty $$file"; exit 1; }; done
	@cmp -s $(filter %/apb_slave.sv,$(C1_PROOF_C0_RTL)) $(filter %/apb_slave.sv,$(C1_PROOF_C1_RTL)) || \
	  { echo "c1-proof: the two versions' APB slaves differ, and the proof cuts it as unchanged"; exit 1; }
endef

# ============================================================================
# Proof
# ============================================================================
$(C1_PROOF_DIR)/ci/report.txt: $(C1_PROOF_C0_RTL) $(C1_PROOF_C1_RTL) $(C1_PROOF_SOURCES)
	$(c1_proof_inputs)
	rm -rf $(@D)
	@mkdir -p $(@D)
	timeout --kill-after=10 $(C1_PROOF_CI_WALL_S) \
	  $(call C1_PROOF,$(@D),$(C1_PROOF_C1_RTL),induction,$(C1_PROOF_CI_S),$(C0_PROOF_CYCLES)) > $(@D)/stdout.txt 2>&1 || \
	  { status=$$?; cat $@ 2>/dev/null || tail -n 20 $(@D)/stdout.txt; \
	    [ $$status -ne 124 ] || echo "c1-proof-ci: stopped at the wall limit of $(C1_PROOF_CI_WALL_S) s"; exit 1; }

$(C1_PROOF_DIR)/full/report.txt: $(C1_PROOF_C0_RTL) $(C1_PROOF_C1_RTL) $(C1_PROOF_SOURCES)
	$(c1_proof_inputs)
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(call C1_PROOF,$(@D),$(C1_PROOF_C1_RTL),induction pdr,$(C1_PROOF_FULL_S),0) \
	  > $(@D)/stdout.txt 2>&1 || { cat $@ 2>/dev/null || tail -n 20 $(@D)/stdout.txt; exit 1; }

# The proof covers carrier_router of stepping C1 at every output port in
# every clk cycle from the end of reset, in func mode, for any SRAM content.
# Shift mode is not covered, because C1's scan chains hold eight more flops.
.PHONY: c1-proof c1-proof-ci c1-proof-fault
c1-proof: $(C1_PROOF_DIR)/full/report.txt
	cat $<

c1-proof-ci: $(C1_PROOF_DIR)/ci/report.txt
	cat $<

# ============================================================================
# Planted faults
# ============================================================================
# One fault for each RTL change, each in a copy of one C1 file, and each run
# like CI's proof. It must end with a counterexample from reset, from the
# solver or the simulation, that names its own check:
#   sequencer_stage  the copies loaded from stage_kind[1], a stage early
#   copy_load        slice 3's copy never loads
#   copy_reset       slice 3's copy resets to the synthesis twiddle kind
#   top_swap         the top connects the kind to the array with its bits swapped
C1_FAULT_DIR := $(C1_PROOF_DIR)/fault
C1_FAULTS    := sequencer_stage copy_load copy_reset top_swap

C1_FAULT_FILE_sequencer_stage := rtl/c1/frame_sequencer.sv
C1_FAULT_EDIT_sequencer_stage := s/operand_kind_next = stage_kind\[OPERAND_STAGE-1\];/operand_kind_next = stage_kind[OPERAND_STAGE-2];/
C1_FAULT_NAME_sequencer_stage := next__u_mac_array_g_slice_[0-3]_operand_kind
C1_FAULT_FILE_copy_load       := rtl/c1/mac_array.sv
C1_FAULT_EDIT_copy_load       := s/operand_kind <= operand_kind_next;/operand_kind <= (s == 3) ? operand_kind : operand_kind_next;/
C1_FAULT_NAME_copy_load       := next__u_mac_array_g_slice_3_operand_kind
C1_FAULT_FILE_copy_reset      := rtl/c1/mac_array.sv
C1_FAULT_EDIT_copy_reset      := s/operand_kind <= 2.d0;/operand_kind <= (s == 3) ? 2'"'"'d3 : 2'"'"'d0;/
C1_FAULT_NAME_copy_reset      := next__u_mac_array_g_slice_3_operand_kind
C1_FAULT_FILE_top_swap        := rtl/c1/carrier_router.sv
C1_FAULT_EDIT_top_swap        := s/\.operand_kind_next   (operand_kind_next)/.operand_kind_next   ({operand_kind_next[0], operand_kind_next[1]})/
C1_FAULT_NAME_top_swap        := next__u_mac_array_g_slice_[0-3]_operand_kind

c1_fault_rtl = $(foreach file,$(C1_PROOF_C1_RTL),$(if $(filter $(C1_FAULT_FILE_$(1)),$(file)),$(C1_FAULT_DIR)/$(1)/$(file),$(file)))

$(C1_FAULT_DIR)/%/report.txt: $(C1_PROOF_C0_RTL) $(C1_PROOF_C1_RTL) $(C1_PROOF_SOURCES)
	$(c1_proof_inputs)
	rm -rf $(@D)
	@mkdir -p $(dir $(@D)/$(C1_FAULT_FILE_$*))
	sed -e '$(C1_FAULT_EDIT_$*)' $(C1_FAULT_FILE_$*) > $(@D)/$(C1_FAULT_FILE_$*)
	@! cmp -s $(C1_FAULT_FILE_$*) $(@D)/$(C1_FAULT_FILE_$*) || \
	  { echo "c1-proof-fault: $* changes nothing in $(C1_FAULT_FILE_$*)"; exit 1; }
	@if timeout --kill-after=10 $(C1_FAULT_WALL_S) \
	     $(call C1_PROOF,$(@D),$(call c1_fault_rtl,$*),induction,$(C1_PROOF_CI_S),$(C0_PROOF_CYCLES)) > $(@D)/stdout.txt 2>&1; then \
	  cat $@; echo "c1-proof-fault: $* passed the proof"; exit 1; fi
	@[ -f $@ ] || { tail -n 20 $(@D)/stdout.txt; echo "c1-proof-fault: $* wrote no report"; exit 1; }
	@grep -q -E '^FAIL  (induction|simulation): counterexample$$' $@ || \
	  { cat $@; echo "c1-proof-fault: $* gave no counterexample"; exit 1; }
	@grep -q -E '^FAIL  (induction|simulation): fails .*$(C1_FAULT_NAME_$*)' $@ || \
	  { cat $@; echo "c1-proof-fault: $* failed elsewhere than $(C1_FAULT_NAME_$*)"; exit 1; }

c1-proof-fault: $(foreach fault,$(C1_FAULTS),$(C1_FAULT_DIR)/$(fault)/report.txt)
	@for fault in $(C1_FAULTS); do \
	  grep -E '^FAIL  (induction|simulation): (fails|first)|^(induction|simulation) ' $(C1_FAULT_DIR)/$$fault/report.txt; \
	  echo "c1-proof-fault: $$fault fails as expected"; \
	done
