# ----------------------------------------------------------------------------
# sim.mk: bench build and runs, four-state check
# ----------------------------------------------------------------------------

BUILD       ?= build
SIM_DIR     := $(BUILD)/sim
SIM_JOBS    := $(shell t=$(or $(THREADS),4); [ $$t -gt 4 ] && t=4; echo $$t)
SIM_PERIOD  := 7.518
SIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SIM_RTL     = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/branch/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_CELLS   = $(sort $(wildcard tb/cells/*.sv))
SIM_SRAM    = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SIM_BENCH   = model/fdc_model_pkg.sv tb/fdc_tb_pkg.sv tb/fdc_tb.sv
SIM_DATA    = tests/cases/traffic.hex tests/cases/stress.hex tests/cases/bank_sets.hex tests/cases/quiet.hex

# one entry per run; commas separate the plusargs of a run
SIM_RUNS    := test=workload test=stop_restart test=resets test=reset_length,seed=1 \
               test=reset_length,seed=2 test=phases test=profile test=regs test=saturation \
               test=low_level test=corners test=cfg_reset_access test=cfg_reset_stopped \
               test=cfg_reset_command test=carrier_reset_read
SIM_BIN     := $(SIM_DIR)/obj/Vfdc_tb

# The tap bank alone under a reset that reaches its registers at staggered
# times (tb/fdc_sram_bank_tb.sv). It forces internal registers, so it runs
# on Icarus Verilog, which evaluates a forced expression when the force is
# executed and says so at compile time ("sorry" lines); the bench executes
# the force again whenever its operands change.
BANK_RTL    = rtl/common/fdc_clock_gate.sv rtl/common/fdc_sram_bank.sv
BANK_RUNS  := test=bank_reset,seed=1 test=bank_reset,seed=2 test=bank_reset,seed=3
BANK_BIN   := $(SIM_DIR)/bank/fdc_sram_bank_tb.vvp

# The partition's own bench, at its ports (the partition's files as
# designs/fdc_branch.json lists them); also the extra bench of its sign-off.
BRANCH_RTL  = rtl/common/fdc_clock_gate.sv rtl/common/fdc_sram_hist.sv rtl/common/fdc_sram_bank.sv \
              rtl/common/fdc_booth_product.sv $(sort $(wildcard rtl/branch/*.sv))
BRANCH_RUNS := test=sequences
BRANCH_BIN  := $(SIM_DIR)/obj_branch/Vfdc_branch_tb

.PHONY: sim sim-one sim-build sim-branch sim-bank xcheck

# ============================================================================
# Verilator bench
# ============================================================================

$(SIM_BIN): $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_JOBS) -O2 --top-module fdc_tb \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -DFUNCTIONAL --Mdir $(SIM_DIR)/obj -o Vfdc_tb \
	  $(SIM_CELLS) $(SIM_SRAM) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_BIN)

$(BANK_BIN): $(BANK_RTL) tb/cells/sg13g2_slgcp_1.sv tb/fdc_sram_bank_tb.sv
	@mkdir -p $(SIM_DIR)/bank
	iverilog -g2012 -s fdc_sram_bank_tb -o $@ tb/cells/sg13g2_slgcp_1.sv \
	  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(BANK_RTL) tb/fdc_sram_bank_tb.sv > $(SIM_DIR)/bank/build.log 2>&1 \
	  || { cat $(SIM_DIR)/bank/build.log; exit 1; }

$(BRANCH_BIN): $(BRANCH_RTL) $(SIM_CELLS) tb/fdc_branch_tb.sv
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_JOBS) -O2 --top-module fdc_branch_tb \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -DFUNCTIONAL --Mdir $(SIM_DIR)/obj_branch -o Vfdc_branch_tb \
	  $(SIM_CELLS) $(SIM_SRAM) $(BRANCH_RTL) tb/fdc_branch_tb.sv > $(SIM_DIR)/build_branch.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build_branch.log; exit 1; }

# A run passes when its last line is BENCH PASS and no line reports a failure.
# Lines starting with "- " are the statistics trailer that Verilator prints
# after $finish, so they are skipped.
# The gate-level runs pass their binary, folder, time-out and extra
# plusargs as arguments 2 to 5.
define sim_run
	name=$$(echo "$(1)" | tr ',' '_' | tr '=' '-'); \
	dir=$(or $(3),$(SIM_DIR)); \
	args="+$$(echo "$(1)" | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) $(5)"; \
	start=$$(date +%s.%N); \
	timeout $(or $(4),120) $(or $(2),$(SIM_BIN)) $$args > $$dir/$$name.log 2>&1; \
	code=$$?; \
	secs=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$dir/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$dir/$$name.log; then \
	  printf "PASS  %-28s %6.1f s\n" "$$name" "$$secs"; \
	else \
	  printf "FAIL  %-28s %6.1f s  (exit %s)\n" "$$name" "$$secs" "$$code"; \
	  grep -m 5 "BENCH FAIL\|%Error" $$dir/$$name.log; \
	  echo x >> $$dir/failed; \
	fi
endef

sim: $(SIM_BIN) $(BRANCH_BIN) $(BANK_BIN) $(SIM_DATA)
	@rm -f $(SIM_DIR)/failed
	@$(foreach r,$(SIM_RUNS),$(call sim_run,$(r));)
	@$(foreach r,$(BRANCH_RUNS),$(call sim_run,$(r),$(BRANCH_BIN));)
	@$(foreach r,$(BANK_RUNS),$(call sim_run,$(r),vvp -n $(BANK_BIN));)
	@grep -h "^FIGURE" $(SIM_DIR)/*.log || true
	@if [ -f $(SIM_DIR)/failed ]; then echo "sim: $$(wc -l < $(SIM_DIR)/failed) run(s) failed"; exit 1; fi
	@echo "sim: all runs passed"

sim-branch: $(BRANCH_BIN)
	@rm -f $(SIM_DIR)/failed
	@$(foreach r,$(BRANCH_RUNS),$(call sim_run,$(r),$(BRANCH_BIN));)
	@if [ -f $(SIM_DIR)/failed ]; then exit 1; fi

sim-bank: $(BANK_BIN)
	@rm -f $(SIM_DIR)/failed
	@$(foreach r,$(BANK_RUNS),$(call sim_run,$(r),vvp -n $(BANK_BIN));)
	@if [ -f $(SIM_DIR)/failed ]; then exit 1; fi

sim-one: $(SIM_BIN) $(SIM_DATA)
	@rm -f $(SIM_DIR)/failed
	@$(call sim_run,$(RUN))
	@if [ -f $(SIM_DIR)/failed ]; then exit 1; fi

# ============================================================================
# Gate-level bench on both final netlists
# ============================================================================

GATE_DIR       := $(SIM_DIR)/gate
GATE_BIN       := $(GATE_DIR)/obj/Vfdc_tb
GATE_NETLISTS   = $(BUILD)/gridley_fdc/eco.v $(BUILD)/fdc_branch/eco.v
GATE_LIBERTY   := $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_SEED      ?= 1
GATE_TIMEOUT   ?= 3600
GATE_RUNS       = $(or $(RUN),test=stop_restart)

# The kit's Verilog cells take their inputs from the delayed nets of their
# timing checks, which Verilator drops, so the cell functions come from the
# Liberty file. The clock gate has no function there and uses the bench model.
$(GATE_DIR)/cells.v: $(GATE_LIBERTY)
	@mkdir -p $(GATE_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new" \
	  > $(GATE_DIR)/cells.log 2>&1 || { cat $(GATE_DIR)/cells.log; exit 1; }
	mv -f $@.new $@

# Small functions and light C++ optimization keep the build of the
# 270,000 cell instances to minutes.
$(GATE_BIN): $(GATE_DIR)/cells.v tb/cells/sg13g2_slgcp_1.sv $(GATE_NETLISTS) $(SIM_BENCH)
	verilator --binary --timing -j $(SIM_JOBS) -O1 --top-module fdc_tb \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --x-assign unique --x-initial unique --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -DFUNCTIONAL --Mdir $(GATE_DIR)/obj -o Vfdc_tb \
	  $(GATE_DIR)/cells.v tb/cells/sg13g2_slgcp_1.sv $(SIM_SRAM) $(GATE_NETLISTS) $(SIM_BENCH) \
	  > $(GATE_DIR)/build.log 2>&1 || { tail -40 $(GATE_DIR)/build.log; exit 1; }
	@grep "Walltime" $(GATE_DIR)/build.log

sim-gate-build: $(GATE_BIN)

# Each run starts from random flop and memory contents (seed GATE_SEED).
sim-gate: $(GATE_BIN) $(SIM_DATA)
	@rm -f $(GATE_DIR)/failed
	@$(foreach r,$(GATE_RUNS),$(call sim_run,$(r),$(GATE_BIN),$(GATE_DIR),$(GATE_TIMEOUT),+verilator+rand+reset+2 +verilator+seed+$(GATE_SEED));)
	@grep -h "^RESTART\|^FIGURE" $(GATE_DIR)/*.log || true
	@if [ -f $(GATE_DIR)/failed ]; then echo "sim-gate: $$(wc -l < $(GATE_DIR)/failed) run(s) failed"; exit 1; fi
	@echo "sim-gate: all runs passed"

.PHONY: sim-gate sim-gate-build

# ============================================================================
# Four-state check with Icarus
# ============================================================================

XCHECK_DIR  := $(SIM_DIR)/xcheck
XCHECK_TOP  ?= $(SIM_RTL)

xcheck: $(XCHECK_TOP) tests/xcheck/fdc_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o $(XCHECK_DIR)/xcheck.vvp -s fdc_xcheck_tb \
	  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(SIM_SRAM) $(XCHECK_TOP) tests/xcheck/fdc_xcheck_tb.sv > $(XCHECK_DIR)/build.log 2>&1 \
	  || { tail -40 $(XCHECK_DIR)/build.log; exit 1; }
	timeout 300 vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  code=$$?; grep "^XCHECK" $(XCHECK_DIR)/xcheck.log | tail -n 5; \
	  [ $$code -eq 0 ] && grep -q "^XCHECK PASS$$" $(XCHECK_DIR)/xcheck.log \
	  && ! grep -q "XCHECK FAIL" $(XCHECK_DIR)/xcheck.log
