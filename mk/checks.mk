# ----------------------------------------------------------------------------
# checks.mk: project checks of a placed level
# ----------------------------------------------------------------------------

CHECK_LEVELS := fdc_branch gridley_fdc

.PHONY: $(addprefix check-constraints-,$(CHECK_LEVELS))

$(addprefix check-constraints-,$(CHECK_LEVELS)): check-constraints-%: $(BUILD)/%/detail_place.odb
	env $(call flow_env,$*) $(OPENROAD_RUN) scripts/check_constraints.tcl \
	    > $(BUILD)/$*/check_constraints.log 2>&1; \
	  code=$$?; grep -v '^\[INFO' $(BUILD)/$*/check_constraints.log | tail -n 40; exit $$code
