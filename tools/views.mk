# ============================================================================
# views.mk : hand-off views written by laypnr and OpenROAD
# ============================================================================
ifndef FLOW_RESULTS
  $(error tools/views.mk reads the layout paths of tools/flow.mk, so include it after that file)
endif
ifndef VIEW_MODEL_GRADE
  $(error tools/views.mk reads the speed grades of the Makefile, so include it after they are set)
endif

VIEWS_DIR    := $(LAYOUT_BUILD)/views
VIEWS_LOGS   := $(VIEWS_DIR)/logs
VIEWS_ODB    ?= $(ECO_ODB_FINAL)
VIEW_CORNERS := slow typical fast

# ============================================================================
# Corners
# ============================================================================
TYPICAL_LIBERTY        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYPICAL           := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
CORNER_LIBERTY_typical := $(TYPICAL_LIBERTY) $(SRAM_TYPICAL)

# Condition of each corner, in the name of its timing model
VIEW_CONDITION_slow    := slow_1p08V_125C
VIEW_CONDITION_typical := typ_1p20V_25C
VIEW_CONDITION_fast    := fast_1p32V_m40C

# The platform's extraction rules hold one model, the nominal one. The
# corners scale it as sign-off does: its parasitics carry the nominal
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, with
# resistance unchanged (*C_UNIT of the SPEF files of runs R4 and W2).
VIEW_RULES           := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_LEFS            := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
VIEW_CAPACITANCE_slow    := 1.12
VIEW_CAPACITANCE_typical := 1.00
VIEW_CAPACITANCE_fast    := 0.88
VIEW_RESISTANCE          := 1.00
VIEW_SPREAD_SOURCE       := spread of the sign-off parasitics of runs R4 and W2

# ============================================================================
# Abstract and parasitics
# ============================================================================
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_ODB) flow/write_abstract.tcl
	@mkdir -p $(VIEWS_LOGS)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ \
	$(LAYPNR) -threads $(THREADS) -exit flow/write_abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1

# Extracted by openroad from the final DEF, as sign-off extracts it: the
# same layout extracted by laypnr carried a median 5% more capacitance than
# sign-off's, and the slow models written on it were up to 12.5 ps
# optimistic on hold.
$(VIEWS_DIR)/nominal/$(DESIGN).spef: $(VIEW_FINAL_DIR)/$(DESIGN).def flow/extract_corner.tcl
	@mkdir -p $(VIEWS_LOGS) $(@D)
	EXTRACT_LEFS="$(VIEW_LEFS)" EXTRACT_DEF=$< EXTRACT_RULES=$(VIEW_RULES) EXTRACT_SPEF=$@ \
	openroad -threads $(THREADS) -exit flow/extract_corner.tcl > $(VIEWS_LOGS)/extract.log 2>&1

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/nominal/$(DESIGN).spef scripts/spef_corner.py
	$(PYTHON) scripts/spef_corner.py $< $@ --capacitance $(VIEW_CAPACITANCE_$*) --resistance $(VIEW_RESISTANCE) \
	  --source "$(VIEW_SPREAD_SOURCE)"

# ============================================================================
# Constraints and timing models
# ============================================================================
# VIEW_PERIOD_NS sets the clk period of the grade explicitly, ahead of the
# period that the build exports for the layout.
define write_view_sdc
	@mkdir -p $(VIEWS_LOGS) $(@D)
	VIEW_LIBERTY="$(CORNER_LIBERTY_slow)" VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef \
	VIEW_MODE=$(1) VIEW_MODE_SDC=constraints/$(1).sdc VIEW_PERIOD_NS=$(call grade_period,$(2)) VIEW_SDC=$@ \
	$(LAYPNR) -threads $(THREADS) -exit flow/write_view_sdc.tcl > $(VIEWS_LOGS)/sdc_$(1)_$(2).log 2>&1
endef

VIEW_SDC_INPUTS := $(VIEWS_ODB) $(VIEWS_DIR)/$(DESIGN)_slow.spef flow/write_view_sdc.tcl $(wildcard constraints/*.sdc)

# func constraints of each grade
$(VIEWS_DIR)/%_func.sdc: $(VIEW_SDC_INPUTS)
	$(call write_view_sdc,func,$*)

# shift constraints written at each grade's period, to be compared
$(VIEWS_DIR)/shift/%.sdc: $(VIEW_SDC_INPUTS)
	$(call write_view_sdc,shift,$*)

# The models read a grade's func constraints without the driving cells,
# which name the slow library and would enter every arc.
$(VIEWS_DIR)/model/%.sdc: $(VIEWS_DIR)/%_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -E '^[^#].*(set_driving_cell|$(VIEW_CONDITION_slow))' $@

# One session for each corner, with only that corner's Liberty loaded. It
# writes the models and the mean clock arrivals into a folder of their own,
# from which view_derates.py finishes the model. The grade's func
# constraints name the specified driver of each clock port.
define write_timing_view
	@mkdir -p $(VIEWS_LOGS) $(@D)
	VIEW_LIBERTY="$(CORNER_LIBERTY_$(1))" VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(2) VIEW_SDC=$(3) VIEW_DRIVER_SDC=$(4) \
	VIEW_LIBRARY=$(DESIGN)_$(VIEW_CONDITION_$(1)) VIEW_CELL=$(DESIGN) VIEW_WORK=$(VIEWS_DIR)/model/$(5) \
	$(LAYPNR) -threads $(THREADS) -exit flow/write_timing_view.tcl > $(VIEWS_LOGS)/$(5).log 2>&1
	$(PYTHON) scripts/view_derates.py $(VIEWS_DIR)/model/$(5)/propagated.lib $@ \
	  --ideal $(VIEWS_DIR)/model/$(5)/ideal.lib --sdc $(3) --arrivals $(VIEWS_DIR)/model/$(5)/arrivals.tsv \
	  --liberty $(CORNER_LIBERTY_$(1)) | tee -a $(VIEWS_LOGS)/$(5).log
endef

VIEW_MODEL_INPUTS := $(VIEWS_ODB) flow/write_timing_view.tcl scripts/view_derates.py

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_MODEL_INPUTS) $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/model/$(VIEW_MODEL_GRADE).sdc \
                              $(VIEWS_DIR)/$(VIEW_MODEL_GRADE)_func.sdc
	$(call write_timing_view,$*,$(VIEWS_DIR)/$(DESIGN)_$*.spef,$(VIEWS_DIR)/model/$(VIEW_MODEL_GRADE).sdc,$(VIEWS_DIR)/$(VIEW_MODEL_GRADE)_func.sdc,model_$*)

# The same models from the constraints of another grade, which the views
# check compares with those handed over
define grade_model_rule
$(VIEWS_DIR)/model/%_$(1).lib: $(VIEW_MODEL_INPUTS) $(VIEWS_DIR)/$(DESIGN)_$(1).spef $(VIEWS_DIR)/model/%.sdc \
                               $(VIEWS_DIR)/%_func.sdc
	$$(call write_timing_view,$(1),$(VIEWS_DIR)/$(DESIGN)_$(1).spef,$(VIEWS_DIR)/model/$$*.sdc,$(VIEWS_DIR)/$$*_func.sdc,model_$$*_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call grade_model_rule,$(corner))))

# Slow model from the nominal parasitics, which the views check must refuse
$(VIEWS_DIR)/fault/nominal_slow.lib: $(VIEW_MODEL_INPUTS) $(VIEWS_DIR)/nominal/$(DESIGN).spef \
                                     $(VIEWS_DIR)/model/$(VIEW_MODEL_GRADE).sdc $(VIEWS_DIR)/$(VIEW_MODEL_GRADE)_func.sdc
	$(call write_timing_view,slow,$(VIEWS_DIR)/nominal/$(DESIGN).spef,$(VIEWS_DIR)/model/$(VIEW_MODEL_GRADE).sdc,$(VIEWS_DIR)/$(VIEW_MODEL_GRADE)_func.sdc,model_nominal_slow)
