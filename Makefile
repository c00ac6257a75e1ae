# ----------------------------------------------------------------------------
# Makefile: gridley-fdc build, test and sign-off entry point
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS ?= 8

export BUILD THREADS

.PHONY: all help
all: help

help:
	@echo "make sim | xcheck | compare-frozen | synth-LEVEL | place-LEVEL | early-LEVEL | ci-signoff | signoff"

include $(sort $(wildcard mk/*.mk))
