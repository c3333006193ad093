# ============================================================================
# c0_proof.mk : stepping C0 proved against B0 at the ports
# ============================================================================
# Both versions come from this checkout's design descriptions, whatever
# STEPPING says, and the reports go under B0's build folder.
C0_PROOF_DIR      := $(PROJECT)/build/c0_proof
C0_PROOF_DESIGNS  := design.json design_c0.json
C0_PROOF_MAP      := formal/c0_macro_map.txt
C0_PROOF_LEMMAS   := formal/c0_lemmas.txt
C0_PROOF_SOURCES  := formal/c0_proof.py formal/port_proof.py formal/sram_port.sv formal/clock_gate.sv \
                     formal/c0_proof.mk formal/c0_stimulus.txt $(C0_PROOF_MAP) $(C0_PROOF_LEMMAS) $(C0_PROOF_DESIGNS)

c0_proof_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["$(2)"]))' 2>/dev/null)
C0_PROOF_B0_RTL   := $(call c0_proof_list,design.json,files)
C0_PROOF_C0_RTL   := $(call c0_proof_list,design_c0.json,files)
C0_PROOF_LIBERTY  := $(foreach sram,$(sort $(call c0_proof_list,design.json,macros) $(call c0_proof_list,design_c0.json,macros)), \
                       $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# k-induction closes at depth 20 in under a minute on two threads (basecase
# and induction step side by side), and the 1,000-cycle simulation of the
# miter takes the third. CI allows them 300 s of wall time; the solver's own
# limit ends a task as undecided before the outer limit kills the run. The
# full run puts PDR beside k-induction instead of the simulation.
C0_ENGINE_induction := induction:prove:smtbmc yices
C0_ENGINE_pdr       := pdr:prove:abc pdr
C0_PROOF_DEPTH      := 20
C0_PROOF_CYCLES     := 1000
C0_PROOF_STIMULUS   := formal/c0_stimulus.txt
C0_PROOF_CI_S       := 240
C0_PROOF_CI_WALL_S  := 300
# A fault that the solver leaves undecided ends at its 240 s limit, and the
# release runs the faults beside two other layouts, so their wall limit has
# room for a loaded machine (synthesis_data_swap took 248 s alone).
C0_FAULT_WALL_S     := 600
C0_PROOF_FULL_S     := 3600

# The kit's clock gate is replaced by its latch and AND model in both
# versions. func mode: scan_en and test_mode held low. rst_n is low for its
# minimum of 8 clk cycles and free after; presetn and every other input are
# free. The APB slave is the same RTL in both and is cut at its pins.
# $(1) work folder, $(2) C0 RTL files, $(3) sby tasks, $(4) limit of each
# task (s), $(5) simulated cycles or 0
c0_proof_files = $(foreach file,$(1),$(if $(filter rtl/clock_gate.sv,$(file)),formal/clock_gate.sv,$(file)))

C0_PROOF = $(PYTHON) formal/c0_proof.py --top $(DESIGN) \
             --reference $(call c0_proof_files,$(C0_PROOF_B0_RTL)) --revised $(call c0_proof_files,$(2)) \
             $(foreach liberty,$(C0_PROOF_LIBERTY),--liberty $(liberty)) --cut apb_slave \
             --macro-map $(C0_PROOF_MAP) --lemmas $(C0_PROOF_LEMMAS) \
             --hold scan_en=0 --hold test_mode=0 --reset rst_n=0 --reset-cycles 8 \
             $(foreach task,$(3),--engine '$(C0_ENGINE_$(task))') --depth $(C0_PROOF_DEPTH) --timeout $(4) \
             --simulate $(5) --stimulus $(C0_PROOF_STIMULUS) \
             --sram-model formal/sram_port.sv --work $(1) --report $(1)/report.txt

define c0_proof_inputs
	@[ -n "$(C0_PROOF_B0_RTL)" ] && [ -n "$(C0_PROOF_C0_RTL)" ] && [ -n "$(strip $(C0_PROOF_LIBERTY))" ] || \
	  { echo "c0-proof: design.json or design_c0.json lists no RTL files or macros"; exit 1; }
	@for file in $(C0_PROOF_LIBERTY); do [ -f $$file ] || { echo "c0-proof: no Liberty $$file"; exit 1; }; done
	@cmp -s $(filter %/apb_slave.sv,$(C0_PROOF_B0_RTL)) $(filter %/apb_slave.sv,$(C0_PROOF_C0_RTL)) || \
	  { echo "c0-proof: the two versions' APB slaves differ, and the proof cuts it as unchanged"; exit 1; }
endef

# ============================================================================
# Proof
# ============================================================================
$(C0_PROOF_DIR)/ci/report.txt: $(C0_PROOF_B0_RTL) $(C0_PROOF_C0_RTL) $(C0_PROOF_SOURCES)
	$(c0_proof_inputs)
	rm -rf $(@D)
	@mkdir -p $(@D)
	timeout --kill-after=10 $(C0_PROOF_CI_WALL_S) \
	  $(call C0_PROOF,$(@D),$(C0_PROOF_C0_RTL),induction,$(C0_PROOF_CI_S),$(C0_PROOF_CYCLES)) > $(@D)/stdout.txt 2>&1 || \
	  { status=$$?; cat $@ 2>/dev/null || tail -n 20 $(@D)/stdout.txt; \
	    [ $$status -ne 124 ] || echo "c0-proof-ci: stopped at the wall limit of $(C0_PROOF_CI_WALL_S) s"; exit 1; }

$(C0_PROOF_DIR)/full/report.txt: $(C0_PROOF_B0_RTL) $(C0_PROOF_C0_RTL) $(C0_PROOF_SOURCES)
	$(c0_proof_inputs)
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(call C0_PROOF,$(@D),$(C0_PROOF_C0_RTL),induction pdr,$(C0_PROOF_FULL_S),0) \
	  > $(@D)/stdout.txt 2>&1 || { cat $@ 2>/dev/null || tail -n 20 $(@D)/stdout.txt; exit 1; }

# The proof covers carrier_router of stepping C0 at every output port in
# every clk cycle from the end of reset, in func mode, for any SRAM content.
# Shift mode is not covered, because C0's scan chains are shorter.
.PHONY: c0-proof c0-proof-ci c0-proof-fault
c0-proof: $(C0_PROOF_DIR)/full/report.txt
	cat $<

c0-proof-ci: $(C0_PROOF_DIR)/ci/report.txt
	cat $<

# ============================================================================
# Planted faults
# ============================================================================
# One fault for each correspondence, each in a copy of one C0 file, and
# each run like CI's proof. It must end with a counterexample from reset,
# from the solver or the simulation, that names its own check:
#   pair_enable         pair enable taken from the read term
#   pair_write_enable   pair write enable high on reads too
#   pair_address        pair address register loaded on writes only
#   pair_data_low       lower halves from the other analysis pair's streams
#   pair_data_high      upper halves from the other analysis pair's streams
#   pair_read_swap      pair read-data register takes the halves swapped
#   synthesis_data_swap synthesis pair 1 writes streams 2 and 3 swapped
#   buffer_enable       buffer enable set by writes only
#   buffer_port         buffer address from the wrong port
#   buffer_read_enable  buffer read enable high on writes too
C0_FAULT_DIR := $(C0_PROOF_DIR)/fault
C0_FAULTS    := pair_enable pair_write_enable pair_address pair_data_low pair_data_high pair_read_swap \
                synthesis_data_swap buffer_enable buffer_port buffer_read_enable

C0_FAULT_FILE_pair_enable         := rtl/c0/sram_1p_256x64.sv
C0_FAULT_EDIT_pair_enable         := s/memory_enable <= enable;/memory_enable <= enable \& ~write;/
C0_FAULT_NAME_pair_enable         := pair[01]_u_sram_A_MEN
C0_FAULT_FILE_pair_write_enable   := rtl/c0/sram_1p_256x64.sv
C0_FAULT_EDIT_pair_write_enable   := s/write_enable  <= enable \& write;/write_enable  <= enable;/
C0_FAULT_NAME_pair_write_enable   := pair[01]_u_sram_A_WEN
C0_FAULT_FILE_pair_address        := rtl/c0/sram_1p_256x64.sv
C0_FAULT_EDIT_pair_address        := /u_address_gate/,/gated_clk/s/\.enable *(enable),/.enable      (enable \& write),/
C0_FAULT_NAME_pair_address        := pair[01]_u_sram_A_ADDR
C0_FAULT_FILE_pair_data_low       := rtl/c0/analysis_bank.sv
C0_FAULT_EDIT_pair_data_low       := s/{line_write_data\[1\], line_write_data\[0\]}/{line_write_data[1], line_write_data[2]}/; \
                                     s/{line_write_data\[3\], line_write_data\[2\]}/{line_write_data[3], line_write_data[0]}/
C0_FAULT_NAME_pair_data_low       := analysis_pair[01]_u_sram_A_DIN_half0
C0_FAULT_FILE_pair_data_high      := rtl/c0/analysis_bank.sv
C0_FAULT_EDIT_pair_data_high      := s/{line_write_data\[1\], line_write_data\[0\]}/{line_write_data[3], line_write_data[0]}/; \
                                     s/{line_write_data\[3\], line_write_data\[2\]}/{line_write_data[1], line_write_data[2]}/
C0_FAULT_NAME_pair_data_high      := analysis_pair[01]_u_sram_A_DIN_half1
C0_FAULT_FILE_pair_read_swap      := rtl/c0/sram_1p_256x64.sv
C0_FAULT_EDIT_pair_read_swap      := s/read_data <= data_out;/read_data <= {data_out[31:0], data_out[63:32]};/
C0_FAULT_NAME_pair_read_swap      := lemma__(analysis|synthesis)_pair[01]_read
C0_FAULT_FILE_synthesis_data_swap := rtl/c0/synthesis_bank.sv
C0_FAULT_EDIT_synthesis_data_swap := s/{line_write_data\[3\], line_write_data\[2\]}/{line_write_data[2], line_write_data[3]}/
C0_FAULT_NAME_synthesis_data_swap := synthesis_pair1_u_sram_A_DIN_half[01]
C0_FAULT_FILE_buffer_enable       := rtl/c0/sram_2p_256x32.sv
C0_FAULT_EDIT_buffer_enable       := s/memory_enable    <= access;/memory_enable    <= write_enable;/
C0_FAULT_NAME_buffer_enable       := pin__u_routing_stage_u_routing_buffer_u_sram_A_MEN
C0_FAULT_FILE_buffer_port         := rtl/c0/sram_2p_256x32.sv
C0_FAULT_EDIT_buffer_port         := s/address_pin <= write_enable ? write_address : read_address;/address_pin <= write_enable ? read_address : write_address;/
C0_FAULT_NAME_buffer_port         := pin_[ab]__u_routing_stage_u_routing_buffer_u_sram_A_ADDR
C0_FAULT_FILE_buffer_read_enable  := rtl/c0/sram_2p_256x32.sv
C0_FAULT_EDIT_buffer_read_enable  := s/read_enable_pin  <= read_enable \& ~write_enable;/read_enable_pin  <= access;/
C0_FAULT_NAME_buffer_read_enable  := pin_a__u_routing_stage_u_routing_buffer_u_sram_A_REN

c0_fault_rtl = $(foreach file,$(C0_PROOF_C0_RTL),$(if $(filter $(C0_FAULT_FILE_$(1)),$(file)),$(C0_FAULT_DIR)/$(1)/$(file),$(file)))

$(C0_FAULT_DIR)/%/report.txt: $(C0_PROOF_B0_RTL) $(C0_PROOF_C0_RTL) $(C0_PROOF_SOURCES)
	$(c0_proof_inputs)
	rm -rf $(@D)
	@mkdir -p $(dir $(@D)/$(C0_FAULT_FILE_$*))
	sed -e '$(C0_FAULT_EDIT_$*)' $(C0_FAULT_FILE_$*) > $(@D)/$(C0_FAULT_FILE_$*)
	@! cmp -s $(C0_FAULT_FILE_$*) $(@D)/$(C0_FAULT_FILE_$*) || \
	  { echo "c0-proof-fault: $* changes nothing in $(C0_FAULT_FILE_$*)"; exit 1; }
	@if timeout --kill-after=10 $(C0_FAULT_WALL_S) \
	     $(call C0_PROOF,$(@D),$(call c0_fault_rtl,$*),induction,$(C0_PROOF_CI_S),$(C0_PROOF_CYCLES)) > $(@D)/stdout.txt 2>&1; then \
	  cat $@; echo "c0-proof-fault: $* passed the proof"; exit 1; fi
	@[ -f $@ ] || { tail -n 20 $(@D)/stdout.txt; echo "c0-proof-fault: $* wrote no report"; exit 1; }
	@grep -q -E '^FAIL  (induction|simulation): counterexample$$' $@ || \
	  { cat $@; echo "c0-proof-fault: $* gave no counterexample"; exit 1; }
	@grep -q -E '^FAIL  (induction|simulation): fails .*$(C0_FAULT_NAME_$*)' $@ || \
	  { cat $@; echo "c0-proof-fault: $* failed elsewhere than $(C0_FAULT_NAME_$*)"; exit 1; }

c0-proof-fault: $(foreach fault,$(C0_FAULTS),$(C0_FAULT_DIR)/$(fault)/report.txt)
	@for fault in $(C0_FAULTS); do \
	  grep -E '^FAIL  (induction|simulation): (fails|first)|^(induction|simulation) ' $(C0_FAULT_DIR)/$$fault/report.txt; \
	  echo "c0-proof-fault: $$fault fails as expected"; \
	done
