# ----------------------------------------------------------------------------
# scan.mk: scan shift simulation of the partition and the top
# ----------------------------------------------------------------------------

SCAN_SHIFT_LEVELS := fdc_branch gridley_fdc
SCAN_SHIFT_JOBS   := $(shell t=$(or $(THREADS),4); [ $$t -gt 4 ] && t=4; echo $$t)
SCAN_SHIFT_STAGE  ?= eco
SCAN_SHIFT_BREAK  ?=
SCAN_SHIFT_CHAIN  ?= 1

# SCAN_SHIFT_BREAK=open or skip runs a copy of the netlist with the scan
# input of the last flop of chain SCAN_SHIFT_CHAIN opened or moved past the
# flop before it. That run must fail.
SCAN_SHIFT_ARGS = --build $(BUILD) --stage $(SCAN_SHIFT_STAGE) --jobs $(SCAN_SHIFT_JOBS) \
                  $(if $(SCAN_SHIFT_BREAK),--break $(SCAN_SHIFT_BREAK) --break-chain $(SCAN_SHIFT_CHAIN))

.PHONY: $(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS))

$(addprefix scan-shift-,$(SCAN_SHIFT_LEVELS)): scan-shift-%:
	python3 scripts/scan_shift/scan_shift_run.py --level $* $(SCAN_SHIFT_ARGS)
