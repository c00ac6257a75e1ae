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
                    $(foreach c,$(FLOW_CORNERS),$(BUILD)/fdc_branch/fdc_branch_$(c).lib)
FLOW_BLOCK_fdc_branch  :=
FLOW_BLOCK_gridley_fdc := $(FLOW_BLOCK_VIEWS)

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

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/detail_place.odb $(FLOW_DIR)/scripts/image.tcl \
        $(FLOW_DIR)/scripts/image.py
	env $$(call flow_env,$(1)) $(OPENROAD_RUN) $(FLOW_DIR)/scripts/image.tcl \
	    > $(BUILD)/$(1)/image.log 2>&1
	env $$(call flow_env,$(1)) QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd def_file=$(BUILD)/$(1)/image.def -rd lefs=$(BUILD)/$(1)/image.lefs -rd png=$$@ \
	    -rd lyp=$$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -r $(FLOW_DIR)/scripts/image.py >> $(BUILD)/$(1)/image.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) macros-$(1) pdn-$(1) scan-$(1) global-place-$(1) \
        place-$(1) check-floorplan-$(1) image-$(1)

endef

define flow_stage

$(BUILD)/$(1)/$(2).digest: FORCE \
        $(BUILD)/$(1)/$(if $(filter floorplan,$(2)),synth.v,$(FLOW_PREVIOUS_$(2)).odb) $(FLOW_BLOCK_$(1))
	$$(call flow_digest,$(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/$(2).tcl \
	    $(FLOW_DIR)/settings/$(1).tcl $(FLOW_SDC_$(1)) $(FLOW_BLOCK_$(1)) \
	    $(BUILD)/$(1)/$(if $(filter floorplan,$(2)),synth.v,$(FLOW_PREVIOUS_$(2)).odb))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).digest \
        $(BUILD)/$(1)/$(if $(filter floorplan,$(2)),synth.v,$(FLOW_PREVIOUS_$(2)).odb) \
        $(FLOW_BLOCK_$(1))
	env $$(call flow_env,$(1)) $(OPENROAD_RUN) $(FLOW_DIR)/scripts/$(2).tcl \
	    > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }

endef

$(foreach level,fdc_branch gridley_fdc,$(eval $(call flow_level,$(level))))
$(foreach level,fdc_branch gridley_fdc,$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, because a
# session with several corners gives every view the slow clock-to-output.
$(BUILD)/fdc_branch/abstract.digest: FORCE $(BUILD)/fdc_branch/detail_place.odb
	$(call flow_digest,$(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/abstract.tcl \
	    $(FLOW_DIR)/settings/fdc_branch.tcl $(FLOW_SDC_fdc_branch) \
	    $(BUILD)/fdc_branch/detail_place.odb)

$(FLOW_BLOCK_VIEWS) &: $(BUILD)/fdc_branch/abstract.digest $(BUILD)/fdc_branch/detail_place.odb
	for corner in $(FLOW_CORNERS); do \
	    env $(call flow_env,fdc_branch) CORNER=$$corner $(OPENROAD_RUN) \
	        $(FLOW_DIR)/scripts/abstract.tcl > $(BUILD)/fdc_branch/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/fdc_branch/abstract_$$corner.log; exit 1; }; \
	done

abstract-fdc_branch: $(FLOW_BLOCK_VIEWS)

.PHONY: abstract-fdc_branch
