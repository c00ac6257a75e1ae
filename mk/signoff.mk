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
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_VARS_$*) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/$*.ci

$(EARLY_TARGETS): early-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_VARS_$*) --early $(call early_input,$*) --out $(SIGNOFF_OUT)/$*.early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every level is built to GDS first. The top's check of its levels reads
# the partition's report, so make signoff runs the partition first.
signoff-fdc_branch: gds-fdc_branch
signoff-gridley_fdc: gds-gridley_fdc

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, as
# the release run does.
SIGNOFF_FLAGS ?=

$(SIGNOFF_TARGETS): signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_VARS_$*) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# The sign-off command, then the project's own scripts on the final layout.
# Every step runs, each with -k so that a failing level does not stop the
# other level's check (release run r05 stopped the top's clock-tree check
# and flat timing that way), and the target fails if any of them failed.
# Steps on one line run side by side: the partition's sign-off with the
# top's flow, which reads only the partition's views, and the layout checks
# (which share build/layout_checks) with the simulations and views. The
# top's sign-off reads the partition's report, so it waits for both.
SIGNOFF_STEPS := signoff-fdc_branch+gds-gridley_fdc \
                 signoff-gridley_fdc \
                 clock-tree-check+scan-shift-fdc_branch \
                 flat-timing+scan-shift-gridley_fdc \
                 ir-sum+views+antenna-check \
                 sim-gate+compare-frozen

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory -k -j 3 $$(echo $$step | tr '+' ' ') || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
