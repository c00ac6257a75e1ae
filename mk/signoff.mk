# ----------------------------------------------------------------------------
# signoff.mk: sign-off runs of the partition and the top
# ----------------------------------------------------------------------------

SIGNOFF_LEVELS := fdc_branch gridley_fdc
SIGNOFF_OUT    := $(BUILD)/signoff

CI_TARGETS      := $(addprefix ci-signoff-,$(SIGNOFF_LEVELS))
EARLY_TARGETS   := $(addprefix early-,$(SIGNOFF_LEVELS))
SIGNOFF_TARGETS := $(addprefix signoff-,$(SIGNOFF_LEVELS))

.PHONY: ci-signoff signoff signoff-lock $(CI_TARGETS) $(EARLY_TARGETS) $(SIGNOFF_TARGETS)

# The early run takes the placed database where the flow has written one,
# and the synthesized netlist of the level otherwise.
early_input = $(firstword $(wildcard $(BUILD)/$(1)/detail_place.odb) $(BUILD)/$(1)/synth.v)

# Build folders as the configurations name them
SIGNOFF_VARS_fdc_branch  := -D level=$(BUILD)/fdc_branch
SIGNOFF_VARS_gridley_fdc := -D level=$(BUILD)/gridley_fdc -D partition=$(BUILD)/fdc_branch

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-signoff: signoff-lock $(CI_TARGETS) $(EARLY_TARGETS)

signoff-lock:
	signoff lock

$(CI_TARGETS): ci-signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_VARS_$*) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/$*.ci

$(EARLY_TARGETS): early-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_VARS_$*) --early $(call early_input,$*) --out $(SIGNOFF_OUT)/$*.early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# The top's check of its levels reads the partition's report, so the
# partition is signed off first.
signoff: signoff-gridley_fdc

signoff-gridley_fdc: signoff-fdc_branch

$(SIGNOFF_TARGETS): signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_VARS_$*) --out $(SIGNOFF_OUT)/$*
