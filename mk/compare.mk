# ----------------------------------------------------------------------------
# compare.mk: partition against the frozen RTL, cycle by cycle
# ----------------------------------------------------------------------------

COMPARE_COMMIT ?= c1972b2
COMPARE_DIR    ?= $(BUILD)/compare
COMPARE_RTL    ?= $(sort $(wildcard rtl/common/*.sv rtl/branch/*.sv))
COMPARE_NTAPS  ?= 4 5 6 7 8
COMPARE_SEEDS  ?= 1 2 3
COMPARE_CYCLES ?= 1000000
COMPARE_BENCH  := tb/compare/fdc_compare_tb.sv
COMPARE_CELLS  := $(sort $(wildcard tb/cells/*.sv))
COMPARE_FROZEN := $(COMPARE_DIR)/frozen_rtl.sv
COMPARE_TWIN   := tb/compare/fdc_frozen_twin.sv
COMPARE_TOP    := $(COMPARE_DIR)/top/Vfdc_tb
COMPARE_TOP_RTL = $(COMPARE_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: compare-frozen

# ============================================================================
# Frozen partition
# ============================================================================

# Every module of the frozen branch and common RTL gets the prefix frozen_,
# so that both partitions build into one bench.
$(COMPARE_FROZEN):
	@rm -rf $(COMPARE_DIR)/frozen && mkdir -p $(COMPARE_DIR)/frozen
	git archive $(COMPARE_COMMIT) rtl/common rtl/branch | tar -x -C $(COMPARE_DIR)/frozen
	@names=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(COMPARE_DIR)/frozen/rtl/*/*.sv | paste -sd'|'); \
	  test -n "$$names" || { echo "compare-frozen: no module in the frozen RTL"; exit 1; }; \
	  cat $(COMPARE_DIR)/frozen/rtl/common/*.sv $(COMPARE_DIR)/frozen/rtl/branch/*.sv \
	    | sed -E "s/\\b($$names)\\b/frozen_\\1/g" > $@.new
	@grep -q '^module frozen_fdc_branch' $@.new || { echo "compare-frozen: frozen_fdc_branch missing"; exit 1; }
	@mv $@.new $@

# ============================================================================
# Bench per tap count, runs per seed
# ============================================================================

define compare_build
$(COMPARE_DIR)/obj_$(1)/Vfdc_compare_tb: $(COMPARE_RTL) $(COMPARE_FROZEN) $(COMPARE_BENCH) $(COMPARE_CELLS)
	@mkdir -p $(COMPARE_DIR)/obj_$(1)
	verilator --binary --timing -j $$(SIM_JOBS) -O2 --top-module fdc_compare_tb -GNTAPS=$(1) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -DFUNCTIONAL --Mdir $(COMPARE_DIR)/obj_$(1) -o Vfdc_compare_tb \
	  $(COMPARE_CELLS) $$(SIM_SRAM) $(COMPARE_RTL) $(COMPARE_FROZEN) $(COMPARE_BENCH) \
	  > $(COMPARE_DIR)/build_$(1).log 2>&1 \
	  || { tail -40 $(COMPARE_DIR)/build_$(1).log; exit 1; }
endef

$(foreach n,$(COMPARE_NTAPS),$(eval $(call compare_build,$(n))))

# The top bench with a frozen twin bound into each of its four partitions
$(COMPARE_TOP): $(COMPARE_RTL) $(COMPARE_FROZEN) $(COMPARE_TWIN) $(COMPARE_CELLS) \
        model/fdc_model_pkg.sv tb/fdc_tb_pkg.sv tb/fdc_tb.sv
	@mkdir -p $(COMPARE_DIR)/top
	verilator --binary --timing -j $(SIM_JOBS) -O2 --top-module fdc_tb \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -DFUNCTIONAL --Mdir $(COMPARE_DIR)/top -o Vfdc_tb \
	  $(COMPARE_CELLS) $(SIM_SRAM) $(COMPARE_TOP_RTL) $(COMPARE_FROZEN) $(COMPARE_TWIN) \
	  model/fdc_model_pkg.sv tb/fdc_tb_pkg.sv tb/fdc_tb.sv > $(COMPARE_DIR)/build_top.log 2>&1 \
	  || { tail -40 $(COMPARE_DIR)/build_top.log; exit 1; }

# A random run passes on exit code 0 with COMPARE PASS as its last bench
# line, every requested cycle compared, and at least one sparse update and
# one register write bypassed into an update. A directed run passes only if
# every listed case was hit, so a run that never reaches a case under
# comparison fails.
compare-frozen: $(foreach n,$(COMPARE_NTAPS),$(COMPARE_DIR)/obj_$(n)/Vfdc_compare_tb) $(COMPARE_TOP)
	@rm -f $(COMPARE_DIR)/failed
	@for n in $(COMPARE_NTAPS); do for s in $(COMPARE_SEEDS); do \
	  log=$(COMPARE_DIR)/ntaps$$n-seed$$s.log; \
	  timeout 900 $(COMPARE_DIR)/obj_$$n/Vfdc_compare_tb +seed=$$s +cycles=$(COMPARE_CYCLES) \
	    +verilator+seed+$$s > $$log 2>&1; code=$$?; \
	  cycles=$$(sed -n 's/^COMPARE cycles \([0-9]*\).*/\1/p' $$log | tail -n 1); \
	  updates=$$(sed -n 's/^COMPARE events updates \([0-9]*\) .*/\1/p' $$log); \
	  bypass=$$(sed -n 's/^COMPARE events .* bypass \([0-9]*\) .*/\1/p' $$log); \
	  if [ $$code -eq 0 ] && [ "$$(grep '^COMPARE' $$log | tail -n 1)" = "COMPARE PASS" ] \
	     && [ "$$cycles" = "$(COMPARE_CYCLES)" ] && [ "$${updates:-0}" -gt 0 ] && [ "$${bypass:-0}" -gt 0 ] \
	     && ! grep -q "COMPARE FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "PASS  ntaps $$n seed $$s  $$(grep '^COMPARE events' $$log | cut -d' ' -f3-)  cycles $$cycles"; \
	  else \
	    echo "FAIL  ntaps $$n seed $$s  (exit $$code, cycles compared $${cycles:-none})"; \
	    grep -m 3 "COMPARE FAIL\|COMPARE events\|%Error\|Assertion failed" $$log; \
	    echo x >> $(COMPARE_DIR)/failed; \
	  fi; \
	done; done
	@for n in $(COMPARE_NTAPS); do \
	  log=$(COMPARE_DIR)/ntaps$$n-directed.log; \
	  timeout 300 $(COMPARE_DIR)/obj_$$n/Vfdc_compare_tb +directed +seed=1 +verilator+seed+1 > $$log 2>&1; code=$$?; \
	  hit=$$(sed -n 's/^COMPARE cases \([0-9]*\) of [0-9]* hit$$/\1/p' $$log); \
	  listed=$$(sed -n 's/^COMPARE cases [0-9]* of \([0-9]*\) hit$$/\1/p' $$log); \
	  if [ $$code -eq 0 ] && [ "$$(grep '^COMPARE' $$log | tail -n 1)" = "COMPARE PASS" ] \
	     && [ -n "$$hit" ] && [ "$$hit" = "$$listed" ] && [ "$$(grep -c '^COMPARE case ' $$log)" = "$$listed" ] \
	     && ! grep -q "COMPARE FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "PASS  ntaps $$n directed  cases $$hit of $$listed  cycles $$(sed -n 's/^COMPARE cycles \([0-9]*\).*/\1/p' $$log)"; \
	  else \
	    echo "FAIL  ntaps $$n directed  (exit $$code, cases $${hit:-none} of $${listed:-none})"; \
	    grep -m 5 "COMPARE FAIL\|%Error\|Assertion failed\| 0$$" $$log; \
	    echo x >> $(COMPARE_DIR)/failed; \
	  fi; \
	done
	@for r in $(SIM_RUNS); do \
	  name=top-$$(echo "$$r" | tr ',' '_' | tr '=' '-'); log=$(COMPARE_DIR)/$$name.log; \
	  timeout 300 $(COMPARE_TOP) $$(echo "+$$r" | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  twins=$$(grep -c '^COMPARE .*u_frozen_twin cycles [1-9]' $$log); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep -v '^COMPARE' | tail -n 1)" = "BENCH PASS" ] \
	     && [ $$twins -eq 4 ] && ! grep -q "COMPARE FAIL\|BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "PASS  $$name  cycles $$(sed -n 's/^COMPARE .*cycles \([0-9]*\)$$/\1/p' $$log | paste -sd' ')"; \
	  else \
	    echo "FAIL  $$name  (exit $$code, $$twins of 4 twins finished)"; \
	    grep -m 3 "COMPARE FAIL\|BENCH FAIL\|%Error" $$log; \
	    echo x >> $(COMPARE_DIR)/failed; \
	  fi; \
	done
	@if [ -f $(COMPARE_DIR)/failed ]; then echo "compare-frozen: $$(wc -l < $(COMPARE_DIR)/failed) run(s) failed"; exit 1; fi
	@echo "compare-frozen: every run matches $(COMPARE_COMMIT)"
