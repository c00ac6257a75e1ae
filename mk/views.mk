# ----------------------------------------------------------------------------
# views.mk: hand-off views of the partition and the top
# ----------------------------------------------------------------------------

VIEWS_DIR       := $(BUILD)/views
VIEWS_LEVELS    := fdc_branch gridley_fdc
VIEWS_CORNERS   := slow typ fast
VIEWS_TOP_LEF   := $(BUILD)/gridley_fdc/gridley_fdc.lef
VIEWS_TOP_LIBS  := $(foreach c,$(VIEWS_CORNERS),$(BUILD)/gridley_fdc/gridley_fdc_$(c).lib)

.PHONY: views $(addprefix views-,$(VIEWS_LEVELS)) abstract-gridley_fdc
.PHONY: check-views $(addprefix check-views-,$(VIEWS_LEVELS)) view-timing

views: $(addprefix views-,$(VIEWS_LEVELS))
	$(MAKE) --no-print-directory check-views

# ============================================================================
# Top timing models and abstract
# ============================================================================

# One OpenROAD session per corner, because a session with several corners
# gives every model the slow clock-to-output. The slow session also writes
# the LEF abstract.
$(VIEWS_TOP_LEF) $(VIEWS_TOP_LIBS) &: $(BUILD)/gridley_fdc/eco.odb $(FLOW_BLOCK_VIEWS) \
        $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_SDC_gridley_fdc)
	for corner in $(VIEWS_CORNERS); do \
	    env $(call flow_env,gridley_fdc) CORNER=$$corner ABSTRACT_SOURCE=eco \
	        $(OPENROAD_RUN) $(FLOW_DIR)/scripts/abstract.tcl \
	        > $(BUILD)/gridley_fdc/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/gridley_fdc/abstract_$$corner.log; exit 1; }; \
	done

abstract-gridley_fdc: $(VIEWS_TOP_LEF) $(VIEWS_TOP_LIBS)

# ============================================================================
# View sets
# ============================================================================

# The ECO stage writes one extraction for each corner (eco_CORNER.spef).
define views_spef
	for corner in $(VIEWS_CORNERS); do \
	  cp -f $(BUILD)/$(1)/eco_$$corner.spef $(VIEWS_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	  echo "spef $$corner: eco_$$corner.spef" >> $(VIEWS_DIR)/$(1)/manifest.new; \
	done
endef

define views_copy
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)
	cp -f $(BUILD)/$(1)/eco.gds $(VIEWS_DIR)/$(1)/$(1).gds
	cp -f $(BUILD)/$(1)/eco.v $(VIEWS_DIR)/$(1)/$(1).v
	cp -f $(BUILD)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).lef
	for corner in $(VIEWS_CORNERS); do \
	  cp -f $(BUILD)/$(1)/$(1)_$$corner.lib $(VIEWS_DIR)/$(1)/ || exit 1; \
	done
	for mode in func shift; do \
	  cp -f constraints/$(1).$$mode.sdc $(VIEWS_DIR)/$(1)/ || exit 1; \
	done
	@$(call views_spef,$(1))
	@cd $(VIEWS_DIR)/$(1) && sha256sum $$(ls | grep -v '^manifest') >> manifest.new \
	  && mv -f manifest.new manifest.txt
	@ls -l $(VIEWS_DIR)/$(1)
endef

views-fdc_branch: $(BUILD)/fdc_branch/eco.gds $(FLOW_BLOCK_VIEWS)
	@test "$(FLOW_ABSTRACT_SOURCE)" = eco || { echo "hand-off views come from the partition after its ECO"; exit 1; }
	$(call views_copy,fdc_branch)

views-gridley_fdc: $(BUILD)/gridley_fdc/eco.gds $(VIEWS_TOP_LEF) $(VIEWS_TOP_LIBS)
	$(call views_copy,gridley_fdc)

# ============================================================================
# Abstract against layout and netlist
# ============================================================================

# CHECK_VIEWS_BREAK=pin, obs or port runs the check on a damaged copy of the
# LEF, which must fail.
CHECK_VIEWS_BREAK ?=

$(addprefix check-views-,$(VIEWS_LEVELS)): check-views-%:
	$(PYTHON_EXE) scripts/check_views.py --level $* --views $(VIEWS_DIR)/$* \
	    $(if $(CHECK_VIEWS_BREAK),--break $(CHECK_VIEWS_BREAK))

check-views: $(addprefix check-views-,$(VIEWS_LEVELS))

# ============================================================================
# Outline and pins of the top's hand-off LEF
# ============================================================================

.PHONY: pin-table

pin-table:
	@mkdir -p $(BUILD)/layout_checks
	@$(PYTHON_EXE) scripts/pin_table.py --macro gridley_fdc $(VIEWS_DIR)/gridley_fdc/gridley_fdc.lef \
	    > $(BUILD)/layout_checks/pin_table.log 2>&1; \
	  code=$$?; cat $(BUILD)/layout_checks/pin_table.log; exit $$code

# ============================================================================
# Top timing on the partition views against flat timing
# ============================================================================

VIEW_TIMING_DIR   := $(BUILD)/layout_checks/view_timing
VIEW_TIMING_RUNS  := abstract-func abstract-shift flat-func flat-shift

# VIEW_TIMING_SDC_DIR can name a folder without the SDC of a mode, on which
# the run must fail.
VIEW_TIMING_SDC_DIR ?= constraints

.PHONY: $(addprefix view-timing-,$(VIEW_TIMING_RUNS))

# One session per view and mode, so that each reads its own SDC
$(addprefix view-timing-,$(VIEW_TIMING_RUNS)): view-timing-%:
	@mkdir -p $(VIEW_TIMING_DIR)
	@view=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); log=$(VIEW_TIMING_DIR)/$*.log; \
	env $(call layout_env,gridley_fdc) \
	    VIEW=$$view MODE=$$mode CORNERS="slow fast" SDC=$(VIEW_TIMING_SDC_DIR)/gridley_fdc.$$mode.sdc \
	    $(LAYOUT_STA) scripts/view_timing.tcl > $$log 2>&1; \
	if [ $$? -ne 0 ] || [ "$$(tail -n 1 $$log)" != "view_timing: $$view done" ]; then \
	  tail -n 20 $$log; echo "failed, log in $$log"; exit 1; \
	fi

view-timing: $(addprefix view-timing-,$(VIEW_TIMING_RUNS))
	@cd $(VIEW_TIMING_DIR) && grep -h "^GROUP" $(addsuffix .log,$(VIEW_TIMING_RUNS)) \
	  && grep -h "^PORT" $(addsuffix .log,$(VIEW_TIMING_RUNS)) \
	  && grep -h "^RESET" $(addsuffix .log,$(VIEW_TIMING_RUNS))
