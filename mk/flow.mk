# ----------------------------------------------------------------------------
# flow.mk: synthesis and placement of the partition and the top
# ----------------------------------------------------------------------------

BUILD          ?= build
THREADS        ?= 8
FLOW_DIR       := flow
FLOW_THREADS   := $(shell t=$(THREADS); [ $$t -gt 8 ] && t=8; echo $$t)
FLOW_STAGES    := floorplan macros_pins pdn scan global_place detail_place
FLOW_CORNERS   := slow fast typ
FLOW_PREVIOUS_floorplan    := synth
FLOW_PREVIOUS_macros_pins  := floorplan
FLOW_PREVIOUS_pdn          := macros_pins
FLOW_PREVIOUS_scan         := pdn
FLOW_PREVIOUS_global_place := scan
FLOW_PREVIOUS_detail_place := global_place

# ----------------------------------------------------------------------------
# Level inputs
# ----------------------------------------------------------------------------

FLOW_RTL_fdc_branch   = $(sort $(wildcard rtl/common/*.sv rtl/branch/*.sv))
FLOW_RTL_gridley_fdc  = $(sort $(wildcard rtl/common/*.sv rtl/branch/*.sv rtl/top/*.sv))
FLOW_SDC_fdc_branch  ?= constraints/fdc_branch.func.sdc
FLOW_SDC_gridley_fdc ?= constraints/gridley_fdc.func.sdc

FLOW_BLOCK_VIEWS := $(BUILD)/fdc_branch/fdc_branch.lef \
                    $(foreach c,$(FLOW_CORNERS),$(BUILD)/fdc_branch/fdc_branch_$(c).lib) \
                    $(foreach c,$(FLOW_CORNERS),$(BUILD)/fdc_branch/fdc_branch_$(c).clock)
FLOW_BLOCK_fdc_branch  :=
FLOW_BLOCK_gridley_fdc := $(FLOW_BLOCK_VIEWS)

# Scripts that a stage sources only at some levels
FLOW_EXTRA_gridley_fdc_cts := $(FLOW_DIR)/scripts/cts_balance.tcl $(FLOW_DIR)/scripts/modes.tcl \
                              constraints/gridley_fdc.shift.sdc
FLOW_EXTRA_fdc_branch_cts  := $(FLOW_DIR)/scripts/modes.tcl
FLOW_EXTRA_gridley_fdc_global_route := $(FLOW_DIR)/scripts/modes.tcl constraints/gridley_fdc.shift.sdc
FLOW_EXTRA_fdc_branch_global_route  := $(FLOW_DIR)/scripts/modes.tcl
FLOW_EXTRA_fdc_branch_detail_place  := $(FLOW_DIR)/scripts/reset_tree.tcl
FLOW_EXTRA_gridley_fdc_detail_place := $(FLOW_DIR)/scripts/reset_tree.tcl
FLOW_EXTRA_gridley_fdc_eco := $(FLOW_DIR)/scripts/modes.tcl $(FLOW_DIR)/scripts/eco_balance.tcl \
                              $(FLOW_DIR)/settings/gridley_fdc_eco.tcl \
                              constraints/gridley_fdc.shift.sdc
FLOW_EXTRA_fdc_branch_eco  := $(FLOW_DIR)/scripts/modes.tcl $(FLOW_DIR)/settings/fdc_branch_eco.tcl

flow_env = LEVEL_DIR=$(BUILD)/$(1) SETTINGS=$(FLOW_DIR)/settings/$(1).tcl \
           SDC=$(FLOW_SDC_$(1)) BLOCK_DIR=$(BUILD)/fdc_branch FLOW_DIR=$(FLOW_DIR) \
           THREADS=$(FLOW_THREADS)

OPENROAD_RUN = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# A digest file changes only when the content of its inputs changes, so a
# stage reruns on new content and never on a new date alone.
define flow_digest
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Per-level rules
# ----------------------------------------------------------------------------

define flow_level

$(BUILD)/$(1)/synth.digest: FORCE
	$$(call flow_digest,$(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/settings/$(1).tcl $$(FLOW_RTL_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.digest
	@test -n "$$(FLOW_RTL_$(1))" || { echo "no RTL for $(1)"; exit 1; }
	env $$(call flow_env,$(1)) RTL_FILES="$$(FLOW_RTL_$(1))" \
	    yosys -q -c $(FLOW_DIR)/scripts/synth.tcl -l $(BUILD)/$(1)/synth.log > /dev/null

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
macros-$(1): $(BUILD)/$(1)/macros_pins.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
scan-$(1): $(BUILD)/$(1)/scan.odb
global-place-$(1): $(BUILD)/$(1)/global_place.odb
place-$(1): $(BUILD)/$(1)/detail_place.odb

check-floorplan-$(1): $(BUILD)/$(1)/detail_place.odb
	env $$(call flow_env,$(1)) $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(BUILD)/$(1)/check_floorplan.log 2>&1; status=$$$$?; \
	    grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/$(1)/check_floorplan.log; \
	    [ $$$$status -eq 0 ] || { tail -5 $(BUILD)/$(1)/check_floorplan.log; exit 1; }

image-$(1): $(BUILD)/$(1)/$(1).png
image-routed-$(1): $(BUILD)/$(1)/$(1)_routed.png

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/detail_place.odb $(FLOW_DIR)/scripts/image.tcl \
        $(FLOW_DIR)/scripts/image.py
	env $$(call flow_env,$(1)) IMAGE_STAGE=detail_place $(OPENROAD_RUN) $(FLOW_DIR)/scripts/image.tcl \
	    > $(BUILD)/$(1)/image.log 2>&1
	env $$(call flow_env,$(1)) QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd boxes=$(BUILD)/$(1)/image_detail_place.boxes -rd png=$$@ \
	    -r $(FLOW_DIR)/scripts/image.py >> $(BUILD)/$(1)/image.log 2>&1

$(BUILD)/$(1)/$(1)_routed.png: $(BUILD)/$(1)/eco.odb $(FLOW_DIR)/scripts/image.tcl \
        $(FLOW_DIR)/scripts/image.py
	env $$(call flow_env,$(1)) IMAGE_STAGE=eco $(OPENROAD_RUN) $(FLOW_DIR)/scripts/image.tcl \
	    > $(BUILD)/$(1)/image_routed.log 2>&1
	env $$(call flow_env,$(1)) QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd boxes=$(BUILD)/$(1)/image_eco.boxes -rd png=$$@ \
	    -r $(FLOW_DIR)/scripts/image.py >> $(BUILD)/$(1)/image_routed.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) macros-$(1) pdn-$(1) scan-$(1) global-place-$(1) \
        place-$(1) check-floorplan-$(1) image-$(1) image-routed-$(1)

endef

define flow_stage

$(BUILD)/$(1)/$(2).digest: FORCE \
        $(BUILD)/$(1)/$(if $(filter floorplan,$(2)),synth.v,$(FLOW_PREVIOUS_$(2)).odb) $(FLOW_BLOCK_$(1))
	$$(call flow_digest,$(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/$(2).tcl \
	    $(FLOW_EXTRA_$(1)_$(2)) $(FLOW_DIR)/settings/$(1).tcl $(FLOW_SDC_$(1)) $(FLOW_BLOCK_$(1)) \
	    $(BUILD)/$(1)/$(if $(filter floorplan,$(2)),synth.v,$(FLOW_PREVIOUS_$(2)).odb))

# A stage depends on its digest alone, which holds the content of the
# previous stage's output, so an input rewritten with equal content (a
# synthesis after a comment change) reruns nothing after it.
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).digest
	rm -f $(BUILD)/$(1)/$(2).congestion.rpt
	env $$(call flow_env,$(1)) $(OPENROAD_RUN) $(FLOW_DIR)/scripts/$(2).tcl \
	    > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }

endef

$(foreach level,fdc_branch gridley_fdc,$(eval $(call flow_level,$(level))))
$(foreach level,fdc_branch gridley_fdc,$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))

# ----------------------------------------------------------------------------
# Cells-only timing of the synthesized partition
# ----------------------------------------------------------------------------

# Slack (ns) that a register path needs at synthesis, without wires, to meet
# after routing (record p29)
SYNTH_SLACK_TARGET ?= 2.1
SYNTH_STA := sta -no_init -no_splash -exit

synth-timing-fdc_branch: $(BUILD)/fdc_branch/synth.v
	env $(call flow_env,fdc_branch) NETLIST=$< SLACK_TARGET=$(SYNTH_SLACK_TARGET) \
	    $(SYNTH_STA) scripts/synth_timing.tcl > $(BUILD)/fdc_branch/synth_timing.rpt 2>&1; \
	  code=$$?; cat $(BUILD)/fdc_branch/synth_timing.rpt; exit $$code

# The report must stop on a netlist it cannot read and on ports without
# a budget.
synth-timing-cases: $(BUILD)/fdc_branch/synth.v
	@for inputs in "NETLIST=$(BUILD)/fdc_branch/missing.v" \
	    "NETLIST=$< SDC=tests/cases/fdc_branch_no_budgets.sdc"; do \
	  if env $(call flow_env,fdc_branch) $$inputs SLACK_TARGET=$(SYNTH_SLACK_TARGET) \
	      $(SYNTH_STA) scripts/synth_timing.tcl > /dev/null 2>&1; then \
	    echo "FAIL: synth_timing.tcl passed with $$inputs"; exit 1; fi; \
	done
	@echo "synth-timing-cases: every bad input failed"

.PHONY: synth-timing-fdc_branch synth-timing-cases

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# The views come from the routed partition after its ECO, each corner from
# that corner's parasitics. FLOW_ABSTRACT_SOURCE=detail_place takes the
# placed partition instead, so that the top can start early. Each corner's
# timing model is written in a session of its own, because a session with
# several corners gives every view the slow clock-to-output. The sessions
# run side by side (only the slow one writes the LEF), which takes the
# placed partition's abstract from 33 to 13 s (record i02).
FLOW_ABSTRACT_SOURCE ?= eco
FLOW_ABSTRACT_INPUTS := $(BUILD)/fdc_branch/$(FLOW_ABSTRACT_SOURCE).odb \
                        $(if $(filter final eco,$(FLOW_ABSTRACT_SOURCE)), \
                            $(foreach c,$(FLOW_CORNERS),$(BUILD)/fdc_branch/$(FLOW_ABSTRACT_SOURCE)_$(c).spef))

$(BUILD)/fdc_branch/abstract.digest: FORCE $(FLOW_ABSTRACT_INPUTS)
	$(call flow_digest,$(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/abstract.tcl \
	    $(FLOW_DIR)/settings/fdc_branch.tcl $(FLOW_SDC_fdc_branch) \
	    $(FLOW_ABSTRACT_INPUTS))

$(FLOW_BLOCK_VIEWS) &: $(BUILD)/fdc_branch/abstract.digest $(FLOW_ABSTRACT_INPUTS)
	pids=""; \
	for corner in $(FLOW_CORNERS); do \
	    env $(call flow_env,fdc_branch) CORNER=$$corner ABSTRACT_SOURCE=$(FLOW_ABSTRACT_SOURCE) \
	        $(OPENROAD_RUN) \
	        $(FLOW_DIR)/scripts/abstract.tcl > $(BUILD)/fdc_branch/abstract_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; set -- $$pids; \
	for corner in $(FLOW_CORNERS); do \
	    wait $$1 || { tail -20 $(BUILD)/fdc_branch/abstract_$$corner.log; status=1; }; shift; \
	done; \
	exit $$status

abstract-fdc_branch: $(FLOW_BLOCK_VIEWS)

.PHONY: abstract-fdc_branch

# ----------------------------------------------------------------------------
# Clock tree, routing, fill, ECO and GDS
# ----------------------------------------------------------------------------

# final.odb is the routed and filled layout before the ECO. The ECO stage
# writes eco.odb, eco.def, eco.v and eco_CORNER.spef, which the GDS, the
# partition's views and sign-off read.
FLOW_ROUTE_STAGES             := cts global_route detail_route final eco
FLOW_PREVIOUS_cts             := detail_place
FLOW_PREVIOUS_global_route    := cts
FLOW_PREVIOUS_detail_route    := global_route
FLOW_PREVIOUS_final           := detail_route
FLOW_PREVIOUS_eco             := final

FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_GDS_fdc_branch  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
FLOW_LEF_fdc_branch  = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
FLOW_GDS_gridley_fdc = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                       $(BUILD)/fdc_branch/eco.gds
FLOW_LEF_gridley_fdc = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
                       $(BUILD)/fdc_branch/fdc_branch.lef

# The SRAM views hold empty placeholder cells, which the stream writer may
# leave empty.
FLOW_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

define flow_route_level

cts-$(1): $(BUILD)/$(1)/cts.odb
global-route-$(1): $(BUILD)/$(1)/global_route.odb
route-$(1): $(BUILD)/$(1)/detail_route.odb
final-$(1): $(BUILD)/$(1)/final.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
gds-$(1): $(BUILD)/$(1)/eco.gds

$(foreach c,$(FLOW_CORNERS),$(BUILD)/$(1)/final_$(c).spef): $(BUILD)/$(1)/final.odb
$(foreach c,$(FLOW_CORNERS),$(BUILD)/$(1)/eco_$(c).spef): $(BUILD)/$(1)/eco.odb

# The layer technology names its LEF files relative to the DEF's folder,
# so it is written there.
$(BUILD)/$(1)/eco.gds: $(BUILD)/$(1)/eco.odb $(filter $(BUILD)/%,$(FLOW_GDS_$(1)))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_PLATFORM)/sg13g2.lyt --output $(BUILD)/$(1)/eco.lyt \
	    --lef-files $(FLOW_LEF_$(1)) --reference-dir $(BUILD)/$(1) \
	    --map-files $(FLOW_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(FLOW_GDS_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/eco.def \
	    -rd in_files="$(FLOW_GDS_$(1))" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(BUILD)/$(1)/eco.lyt -rd out_file=$(BUILD)/$(1)/eco.new.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@if grep -E '^\[(ERROR|WARNING)\]|[Ww]arning' $(BUILD)/$(1)/gds.log | grep -v GDS_ALLOW_EMPTY; then \
	    echo "stream warnings in $(BUILD)/$(1)/gds.log"; rm -f $(BUILD)/$(1)/eco.new.gds; exit 1; fi
	mv -f $(BUILD)/$(1)/eco.new.gds $$@

.PHONY: cts-$(1) global-route-$(1) route-$(1) final-$(1) eco-$(1) gds-$(1)

endef

$(foreach level,fdc_branch gridley_fdc,$(eval $(call flow_route_level,$(level))))
$(foreach level,fdc_branch gridley_fdc,$(foreach stage,$(FLOW_ROUTE_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))
