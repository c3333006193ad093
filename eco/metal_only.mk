# ============================================================================
# metal_only.mk : kept database, spare mapping and held-net splice
# ============================================================================

# ============================================================================
# Stepping B0's kept database
# ============================================================================
# B0's final layout is kept under a folder of its own as the start that a
# later metal-only stepping is built from and frozen against, so that no
# later stage can overwrite it.
B0_DIR   := $(LAYOUT_BUILD)/b0$(OUTLINE_SUFFIX)
B0_FILES := $(B0_DIR)/$(DESIGN).odb $(foreach kind,def gds v spef sdc,$(B0_DIR)/$(DESIGN).$(kind)) \
            $(B0_DIR)/scan_chains.txt $(B0_DIR)/spares.txt

$(B0_DIR)/$(DESIGN).odb: $(ECO_ODB_FINAL)
	@mkdir -p $(@D)
	cp $< $@

$(B0_DIR)/$(DESIGN).%: $(FINAL_DIR)/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

$(B0_DIR)/scan_chains.txt: $(FINAL_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(B0_DIR)/spares.txt: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/spares.txt $@

.PHONY: b0-keep
b0-keep: $(B0_FILES)

# ============================================================================
# Spare mapping
# ============================================================================
# A patch eco/NAME.patch is mapped onto the kept layout's free spares in
# build/metal/NAME, and its new nets are named NAME_*.
METAL_DIR         := $(LAYOUT_BUILD)/metal
METAL_START_DEF   := $(B0_DIR)/$(DESIGN).def
METAL_SPARES      := $(B0_DIR)/spares.txt
METAL_MAP_SCRIPTS := scripts/spare_patch.py scripts/spare_cells.py

# $(1) patch, $(2) output folder, $(3) start DEF, $(4) net prefix, $(5) spares
# left out (optional)
SPARE_PATCH = mkdir -p $(2) && $(PYTHON) scripts/spare_patch.py --patch $(1) --def $(3) --spares $(METAL_SPARES) \
                --net-prefix $(4) --out-def $(2)/$(DESIGN).def --rerouted-nets $(2)/rerouted_nets.txt \
                --extended-nets $(2)/extended_nets.txt --report $(2)/spares.rpt $(if $(5),--excluded $(5))

# A patch is mapped, held, routed and spliced in rounds by
# tools/metal_only.mk. A spare whose pin the held wiring shuts in is left
# out, and so are the patch's spares on an extended net whose held-layer
# wiring the router changed. The patch is then mapped again, and
# map/excluded.txt lists the spares left out.
METAL_ROUNDS := 5

# ============================================================================
# Routing of the changed nets
# ============================================================================
# tools/metal_only.mk routes the changed nets in a scratch session with every
# other net held. The patch is routed below Metal5, so Metal5, the top metals
# and their cuts keep the kept layout's masks.
METAL_ROUTE_LAYERS := Metal2-Metal4
METAL_ROUTE_TOP    := Metal5
METAL_HELD_LAYERS  := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
METAL_BLOCKAGE_UM  := 100

.NOTINTERMEDIATE: $(METAL_DIR)/%/map/$(DESIGN).def $(METAL_DIR)/%/route/scratch.def $(METAL_DIR)/%/route/routed.def

# $(1) patch folder, $(2) routed DEF, $(3) router violations, $(4) spliced DEF, $(5) report
SPLICE = $(PYTHON) scripts/splice_nets.py --patched $(1)/map/$(DESIGN).def --scratch $(1)/route/scratch.def \
           --routed $(2) --rerouted-nets $(1)/map/rerouted_nets.txt --extended-nets $(1)/map/extended_nets.txt \
           --drc $(3) --tech-lef $(TECH_LEF) --held-layers "$(METAL_HELD_LAYERS)" --out $(4) --report $(5)

$(METAL_DIR)/%/route/$(DESIGN).def: $(METAL_DIR)/%/route/routed.def scripts/splice_nets.py
	$(call SPLICE,$(METAL_DIR)/$*,$<,$(@D)/drc.rpt,$@,$(@D)/splice.rpt)

# ============================================================================
# Drill
# ============================================================================
# A later stepping's ID revision, 0x43485203 to 0x43485204, written from the
# RTL difference at the inputs of response_data[2:0], is mapped, routed and
# spliced on the kept layout. Nothing of it goes into B0.
DRILL_DIR := $(METAL_DIR)/drill
DRILL_DEF := $(DRILL_DIR)/route/$(DESIGN).def

# The spliced layout is counted as B0's is, except that its used spares
# stay used. The drill's flop must have its cluster's gate tied on.
DRILL_COUNT := $(DRILL_DIR)/route/spares.rpt

$(DRILL_COUNT): $(DRILL_DEF) scripts/spare_cells.py flow/spare_cells.tcl $(CELLS_DIR)/cells.mk
	$(SPARE_CHECK) --def $< --report $@ > /dev/null || { grep '^FAIL' $@; exit 1; }

.PHONY: metal-drill
metal-drill: $(DRILL_DEF) $(DRILL_COUNT)
	@sed -n '/^cells/,/^$$/p' $(DRILL_DIR)/map/spares.rpt
	@sed -n '/^clock gates tied on/,/^free flops/p' $(DRILL_DIR)/map/spares.rpt | sed '$$d'
	@sed -n '/^nets spliced/,/^router violations/p' $(DRILL_DIR)/route/splice.rpt
	@grep -E 'ANT-000[12]' $(DRILL_DIR)/route/route.log
	@grep -E '^(spares used|spares:)' $(DRILL_COUNT)
	@tail -1 $(DRILL_DIR)/route/splice.rpt

# ============================================================================
# Planted faults of the drill
# ============================================================================
# The drill with mux2 cells added up to exactly the free mux2 spares must
# map, and with one more must fail for want of a free spare. Copies of the
# routed DEF with a held net's wire moved one track, with a changed net's
# segment drawn on Metal5, and with a spare moved one site, and a copy of
# the router's report with a short on a changed net, must each fail the
# splice. A copy of the spliced DEF whose used flop has its gate back on
# its Q must fail the count.
DRILL_FAULT := $(DRILL_DIR)/fault
DRILL_EXTRA := planted mux2 q:u_register_file.address[1] q:u_register_file.address[2] q:u_register_file.address[3]

$(DRILL_FAULT)/exact.patch $(DRILL_FAULT)/over.patch &: eco/drill.patch $(DRILL_DIR)/map/$(DESIGN).def eco/metal_only.mk
	@mkdir -p $(@D)
	free=$$(awk '/^free spares before mapping/ {found = 1; next} found && $$1 == "mux2" {print $$2; exit}' \
	  $(DRILL_DIR)/map/spares.rpt); \
	used=$$(awk '/^cells / {found = 1; next} found && $$1 == "mux2" {print $$2; exit}' $(DRILL_DIR)/map/spares.rpt); \
	test -n "$$free" -a -n "$$used" || { echo "metal-drill-fault: no mux2 count in the drill's mapping report"; exit 1; }; \
	cp $< $(DRILL_FAULT)/exact.patch; \
	for index in $$(seq 1 $$((free - used))); do \
	  echo "$(word 1,$(DRILL_EXTRA))_$$index $(wordlist 2,5,$(DRILL_EXTRA))" >> $(DRILL_FAULT)/exact.patch; \
	done; \
	cp $(DRILL_FAULT)/exact.patch $(DRILL_FAULT)/over.patch; \
	echo "$(word 1,$(DRILL_EXTRA))_$$((free - used + 1)) $(wordlist 2,5,$(DRILL_EXTRA))" >> $(DRILL_FAULT)/over.patch; \
	echo "mux2 spares free $$free, drill $$used, planted $$((free - used)) and $$((free - used + 1))"

# The first held net other than a supply moves 0.48 um east and north
MOVE_HELD := if (/^SPECIALNETS/) {$$section = 1} if (/^END SPECIALNETS/) {$$section = 0} \
             if ($$section && /^    - (\S+)/) {$$net = $$1} \
             if ($$section && !$$done && $$net !~ /^(VDD|VSS)$$/ && \
                 s/(\+ ROUTED \S+ \d+ \( )(-?\d+) (-?\d+)/$$1 . ($$2 + 480) . " " . ($$3 + 480)/e) {$$done = 1}

$(DRILL_FAULT)/held_moved.def: $(DRILL_DIR)/route/routed.def
	@mkdir -p $(@D)
	perl -pe '$(MOVE_HELD)' $< > $@
	! cmp -s $< $@

# The first wire segment of the first new net goes up to Metal5
RAISE_SEGMENT := if (/^    - (\S+)/) {$$inside = $$1 eq $$ENV{NET}} \
                 if ($$inside && !$$done && s/((?:\+ ROUTED|NEW) )Metal[1-4]( \( -?\d+ -?\d+ \) \( )/$${1}Metal5$$2/) {$$done = 1}

$(DRILL_FAULT)/held_layer.def: $(DRILL_DIR)/route/routed.def
	@mkdir -p $(@D)
	NET=$$(grep -m 1 '^drill_' $(DRILL_DIR)/map/rerouted_nets.txt) perl -pe '$(RAISE_SEGMENT)' $< > $@
	! cmp -s $< $@

# The first spare of the kept layout moves one site east
MOVE_SPARE := if (!$$done && s/^(    - spare_c\S+ \S+ .*PLACED \( )(-?\d+)/$$1 . ($$2 + 480)/e) {$$done = 1}

$(DRILL_FAULT)/cell_moved.def: $(DRILL_DIR)/route/routed.def
	@mkdir -p $(@D)
	perl -pe '$(MOVE_SPARE)' $< > $@
	! cmp -s $< $@

$(DRILL_FAULT)/short.rpt: $(DRILL_DIR)/route/routed.def
	@mkdir -p $(@D)
	net=$$(grep -m 1 '^drill_' $(DRILL_DIR)/map/rerouted_nets.txt); \
	{ cat $(DRILL_DIR)/route/drc.rpt; \
	  printf 'violation type: Short\n\tsrcs: net:%s net:VSS\n\tbbox = (1.0, 1.0) - (1.2, 1.2) on Layer Metal2\n' $$net; } > $@

# The first gate that the drill tied on goes back to its flop's Q
GATE_OFF := if (/^    - (\S+)/) {$$net = $$1} \
            if ($$net eq "$$ENV{CLUSTER}_high") {s/ \( \Q$$ENV{GATE}\E GATE \)//} \
            s/^(    - \Q$$ENV{CLUSTER}\E_flop_q )/$${1}( $$ENV{GATE} GATE ) /

$(DRILL_FAULT)/gate_off.def: $(DRILL_DEF)
	@mkdir -p $(@D)
	gate=$$(awk '/^clock gates tied on/ {found = 1; next} found {print $$1; exit}' $(DRILL_DIR)/map/spares.rpt); \
	test -n "$$gate" || { echo "metal-drill-fault: the drill tied on no clock gate"; exit 1; }; \
	GATE=$$gate CLUSTER=$${gate%_gate_*} perl -pe '$(GATE_OFF)' $< > $@; \
	test $$(grep -c -F "( $$gate GATE )" $@) -eq 1; \
	grep -q -F -e "- $${gate%_gate_*}_flop_q ( $$gate GATE )" $@; \
	echo "$$gate back on $${gate%_gate_*}_flop_q"

DRILL_SPLICE_FAULTS := held_moved:held_moved.def:drc.rpt:'held net .* differs between the scratch and the routed DEF' \
                       held_layer:held_layer.def:drc.rpt:'drill_.*wiring on held layers changed' \
                       cell_moved:cell_moved.def:drc.rpt:'the scratch session changed the COMPONENTS section' \
                       short:routed.def:short.rpt:'router violation Short on drill_'

.PHONY: metal-drill-fault
metal-drill-fault: $(DRILL_FAULT)/exact.patch $(DRILL_FAULT)/held_moved.def $(DRILL_FAULT)/held_layer.def \
                   $(DRILL_FAULT)/cell_moved.def $(DRILL_FAULT)/short.rpt $(DRILL_FAULT)/gate_off.def $(DRILL_DEF)
	$(call SPARE_PATCH,$(DRILL_FAULT)/exact.patch,$(DRILL_FAULT)/exact,$(METAL_START_DEF),drill_,$(DRILL_DIR)/map/excluded.txt) > $(DRILL_FAULT)/exact.log 2>&1 \
	  || { cat $(DRILL_FAULT)/exact.log; echo "metal-drill-fault: the patch with exactly the free mux2 spares did not map"; exit 1; }
	@if $(call SPARE_PATCH,$(DRILL_FAULT)/over.patch,$(DRILL_FAULT)/over,$(METAL_START_DEF),drill_,$(DRILL_DIR)/map/excluded.txt) \
	     > $(DRILL_FAULT)/over.log 2>&1; then \
	  echo "metal-drill-fault: the patch with one mux2 more than the free spares mapped"; exit 1; fi
	grep 'no free mux2 spare left' $(DRILL_FAULT)/over.log
	@for fault in $(DRILL_SPLICE_FAULTS); do \
	  IFS=: read -r name routed violations says <<< "$$fault"; \
	  case $$routed in routed.def) routed=$(DRILL_DIR)/route/routed.def ;; *) routed=$(DRILL_FAULT)/$$routed ;; esac; \
	  case $$violations in drc.rpt) violations=$(DRILL_DIR)/route/drc.rpt ;; *) violations=$(DRILL_FAULT)/$$violations ;; esac; \
	  if $(call SPLICE,$(DRILL_DIR),$$routed,$$violations,$(DRILL_FAULT)/$$name.spliced.def,$(DRILL_FAULT)/$$name.rpt) \
	       > $(DRILL_FAULT)/$$name.log 2>&1; then \
	    echo "metal-drill-fault: the splice passed with $$name"; exit 1; fi; \
	  grep -h -E "$$says" $(DRILL_FAULT)/$$name.log $$(ls $(DRILL_FAULT)/$$name.rpt 2>/dev/null) \
	    || { cat $(DRILL_FAULT)/$$name.log; echo "metal-drill-fault: $$name failed for another reason"; exit 1; }; \
	  echo "metal-drill-fault: $$name fails the splice as expected"; \
	done
	@if $(SPARE_CHECK) --def $(DRILL_FAULT)/gate_off.def --report $(DRILL_FAULT)/gate_off.rpt > /dev/null; then \
	  echo "metal-drill-fault: the count passed a used flop whose gate is tied low"; exit 1; fi
	grep -F "GATE not tied on while the cluster's flop is used" $(DRILL_FAULT)/gate_off.rpt
	@echo "metal-drill-fault: the mapping fails on one mux2 too many, the splice on each planted fault, and the count on a used flop behind a gate tied low"

# ============================================================================
# Spare flops behind hold buffers
# ============================================================================
# Hold repair may buffer a spare flop's scan output. Such a flop is free
# while its Q reaches only the next scan input, so a patch that asks for one
# flop per spare flop, each loaded from one register, must map onto all of
# them, and the mapping and the spare count must name the same buffered
# flops.
FLOPS_DIR := $(METAL_DIR)/flops

$(FLOPS_DIR)/all.patch: $(METAL_SPARES) eco/metal_only.mk
	@mkdir -p $(@D)
	count=$$(awk '!/^#/ && $$7 == "flop"' $< | wc -l); \
	test $$count -gt 0 || { echo "spare-flops: no spare flop in $<"; exit 1; }; \
	for index in $$(seq 1 $$count); do echo "flop_$$index flop q:u_register_file.executing"; done > $@

$(FLOPS_DIR)/map/spares.rpt: $(FLOPS_DIR)/all.patch $(METAL_START_DEF) $(METAL_SPARES) $(METAL_MAP_SCRIPTS)
	$(call SPARE_PATCH,$<,$(@D),$(METAL_START_DEF),flops_)

$(FLOPS_DIR)/count.rpt: $(METAL_START_DEF) $(METAL_MAP_SCRIPTS) $(CELLS_DIR)/cells.mk
	$(SPARE_CHECK) --def $< --report $@ > /dev/null

# Buffered flop names, one a line, as the mapping and the count give them
flops_mapped  = sed -n '/^free flops whose scan output passes a buffer/,/^$$/p' $(1) | awk 'NR > 1 && NF {print $$1}'
flops_counted = sed -n '/^flops buffered/,/^$$/p' $(1) | awk 'NR > 1 && NF && !/^FAIL/ {print $$1}'

.PHONY: spare-flops
spare-flops: $(FLOPS_DIR)/map/spares.rpt $(FLOPS_DIR)/count.rpt
	@sed -n '/^cells/,/^  flop/p' $<
	@sed -n '/^free flops whose scan output/,/^$$/p' $<
	cmp <($(call flops_mapped,$<)) <($(call flops_counted,$(FLOPS_DIR)/count.rpt))
	test "$$(awk '/^clock gates tied on/ {print $$5}' $<)" = "$$(awk '/^cells/ {found = 1; next} found && $$1 == "flop" {print $$2; exit}' $<)"
	@echo "spare-flops: every spare flop maps and ties its cluster's gate on, $$($(call flops_mapped,$<) | wc -l) of them behind a hold buffer"

# A functional load planted on a spare flop's scan path in a copy of the
# kept layout must make that flop count as used: the next flop's D is moved
# onto the net behind the last buffer of the flop with the most buffers, and
# onto the Q of the first flop without a buffer. The patch of one flop per spare flop
# must then fail for want of a free flop, and the count must name the flop.
FLOPS_FAULT := $(FLOPS_DIR)/fault

# $(1) driver pin such as "hold123 X", $(2) kept DEF, $(3) planted DEF
define plant_scan_load
	read -r net next <<< "$$(DRIVER="( $(1) )" awk '/^NETS / {nets = 1} nets && index($$0, ENVIRON["DRIVER"]) && \
	  match($$0, /\( [^ ]+ SCD \)/) {print $$2, substr($$0, RSTART + 2, RLENGTH - 8); exit}' $(2))"; \
	test -n "$$next" || { echo "no scan input on the net of $(1)"; exit 1; }; \
	NET="$$net" LOAD="( $$next D )" awk '/^NETS / {nets = 1} \
	  nets && !($$1 == "-" && $$2 == ENVIRON["NET"]) && index($$0, " " ENVIRON["LOAD"]) { \
	    at = index($$0, " " ENVIRON["LOAD"]); $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["LOAD"]) + 1)} \
	  nets && /^    - / && $$2 == ENVIRON["NET"] { \
	    at = index($$0, " + USE"); $$0 = substr($$0, 1, at - 1) " " ENVIRON["LOAD"] substr($$0, at)} {print}' $(2) > $(3); \
	test $$(grep -c -F "$$(printf '( %s D )' "$$next")" $(3)) -eq 1 || { echo "the load was not moved once"; exit 1; }; \
	echo "planted $$next D on $$net"
endef

$(FLOPS_FAULT)/behind_buffer.def: $(FLOPS_DIR)/map/spares.rpt $(METAL_START_DEF)
	@mkdir -p $(@D)
	read -r flop buffer <<< "$$(sed -n '/^free flops whose scan output passes a buffer/,/^$$/p' $< | \
	  awk 'NR > 1 && NF > most {most = NF; chosen = $$1 " " $$NF} END {print chosen}')"; \
	test -n "$$buffer" || { echo "spare-flops-fault: no spare flop of the kept layout has a buffered scan output"; exit 1; }; \
	echo $$flop > $(@:.def=.flop); \
	$(call plant_scan_load,$$buffer X,$(METAL_START_DEF),$@)

$(FLOPS_FAULT)/on_q.def: $(FLOPS_DIR)/map/spares.rpt $(METAL_START_DEF) $(METAL_SPARES)
	@mkdir -p $(@D)
	flop=$$(awk '!/^#/ && $$7 == "flop" {print $$5}' $(METAL_SPARES) | grep -v -x -F -f <($(call flops_mapped,$<)) | head -1); \
	test -n "$$flop" || { echo "spare-flops-fault: every spare flop has a buffered scan output"; exit 1; }; \
	echo $$flop > $(@:.def=.flop); \
	$(call plant_scan_load,$$flop Q,$(METAL_START_DEF),$@)

.PHONY: spare-flops-fault
spare-flops-fault: $(FLOPS_DIR)/all.patch $(FLOPS_FAULT)/behind_buffer.def $(FLOPS_FAULT)/on_q.def
	@for fault in behind_buffer on_q; do \
	  flop=$$(cat $(FLOPS_FAULT)/$$fault.flop); \
	  if $(call SPARE_PATCH,$<,$(FLOPS_FAULT)/$$fault,$(FLOPS_FAULT)/$$fault.def,flops_) \
	       > $(FLOPS_FAULT)/$$fault.log 2>&1; then \
	    echo "spare-flops-fault: every flop mapped with a load planted $$fault of $$flop"; exit 1; fi; \
	  grep 'no free flop spare left' $(FLOPS_FAULT)/$$fault.log || { cat $(FLOPS_FAULT)/$$fault.log; exit 1; }; \
	  $(SPARE_CHECK) --def $(FLOPS_FAULT)/$$fault.def --report $(FLOPS_FAULT)/$$fault.rpt > /dev/null || true; \
	  grep -E "^spare_c[0-9]+ .* 1 \($$flop\)$$" $(FLOPS_FAULT)/$$fault.rpt \
	    || { echo "spare-flops-fault: the count does not name $$flop as used"; exit 1; }; \
	done
	@echo "spare-flops-fault: a load behind a hold buffer and a load on Q each make the flop count as used"
