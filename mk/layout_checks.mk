# ----------------------------------------------------------------------------
# layout_checks.mk: flat clock, timing and IR checks across levels
# ----------------------------------------------------------------------------

LAYOUT_LEVELS    := fdc_branch gridley_fdc
LAYOUT_DIR       := $(BUILD)/layout_checks
LAYOUT_SIGNOFF   := $(BUILD)/signoff
LAYOUT_THREADS   := $(shell t=$(THREADS); [ $$t -gt 8 ] && t=8; echo $$t)
LAYOUT_STA       := sta -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# Limits of the specification
CLOCK_INSERTION_NS := 5.1
CLOCK_SKEW_NS      := 0.7
IR_SUM_PCT         := 3.0

LAYOUT_CLOCKS_fdc_branch  := clk
LAYOUT_CLOCKS_gridley_fdc := clk_c0 clk_c1

# Clocks whose insertion delay is reported without a limit, per mode. The
# shift clock runs in a session of its own on the shift SDC.
LAYOUT_REPORTED_fdc_branch       :=
LAYOUT_REPORTED_gridley_fdc      := clk_cfg
LAYOUT_SHIFT_CLOCKS_gridley_fdc  := scan_clk
LAYOUT_SHIFT_LEVELS              := gridley_fdc

# The gate-enable flop beside each root gate runs ahead of the leaves by
# design, so it counts for the insertion delay and not for the skew.
LAYOUT_UNBALANCED_fdc_branch  :=
LAYOUT_UNBALANCED_gridley_fdc := u_clock_root_c*.gate_enable*

LAYOUT_PARTITION_fdc_branch  :=
LAYOUT_PARTITION_gridley_fdc := fdc_branch

# Reset sources per domain (CLOCK:CELLS), followed to every recovery and
# removal check. A carrier is released by its synchronizer and by the
# agent's hold flop behind the reset gate.
RESET_SOURCES_fdc_branch  := clk:rst_n
RESET_SOURCES_gridley_fdc := clk_c0:u_reset_sync_c0.rst_out_n* clk_c0:u_agent_c0.hold_n* \
                             clk_c1:u_reset_sync_c1.rst_out_n* clk_c1:u_agent_c1.hold_n* \
                             clk_cfg:u_cfg_reset_sync.rst_out_n*

# Synchronizer stages take the reset pins straight, so they stay live in
# mode shift while every other reset is held inactive.
RESET_LIVE_gridley_fdc    := u_reset_sync_c*.* u_cfg_reset_sync.*

# Requesting halves of the bridges: req and the payload flops. The carrier
# half commits four cycles after the capture, and its synchronizer takes up
# to three, so the clearing of these flops may spread over one carrier cycle.
RESET_SPREAD_CLOCK_gridley_fdc := clk_cfg
RESET_SPREAD_CELLS_gridley_fdc := u_regport.g_request*.u_request.req* u_regport.g_request*.u_request.we* \
                                  u_regport.g_request*.u_request.addr* u_regport.g_request*.u_request.wdata*
RESET_SPREAD_NS                := 7.518

layout_env = LEVEL=$(1) WORK_DIR=$(LAYOUT_DIR)/$(1) LEVEL_DIR=$(BUILD)/$(1) LEVEL_SIGNOFF=$(LAYOUT_SIGNOFF)/$(1) \
             PARTITION=$(LAYOUT_PARTITION_$(1)) PARTITION_DIR=$(BUILD)/fdc_branch \
             PARTITION_SIGNOFF=$(LAYOUT_SIGNOFF)/fdc_branch

# A run passes when it exits with 0 and ends with its closing line. The
# table and every FAIL line are printed.
define layout_result
	code=$$?; \
	awk '/^(clock|mode) /{table = 1} table || /^(FAIL|source|reset:)/' $(1); \
	if [ $$code -ne 0 ] || [ "$$(tail -n 1 $(1))" != "$(2)" ]; then \
	  grep -q -E '^(FAIL|clock |mode )' $(1) || tail -n 20 $(1); \
	  echo "failed, log in $(1)"; false; \
	fi
endef

.PHONY: clock-tree-check flat-timing ir-sum antenna-check antenna-check-cases flat-spef-cases
.PHONY: $(addprefix clock-tree-check-,$(LAYOUT_LEVELS)) $(addprefix flat-timing-,$(LAYOUT_LEVELS))
.PHONY: clock-tree-shift $(addprefix clock-tree-shift-,$(LAYOUT_SHIFT_LEVELS))

clock-tree-check: $(addprefix clock-tree-check-,$(LAYOUT_LEVELS)) clock-tree-shift
clock-tree-shift: $(addprefix clock-tree-shift-,$(LAYOUT_SHIFT_LEVELS))
flat-timing: $(addprefix flat-timing-,$(LAYOUT_LEVELS))

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------

$(addprefix clock-tree-check-,$(LAYOUT_LEVELS)): clock-tree-check-%:
	@mkdir -p $(LAYOUT_DIR)/$*
	@env $(call layout_env,$*) CORNERS=slow SDC=constraints/$*.func.sdc \
	    CLOCKS="$(LAYOUT_CLOCKS_$*)" REPORTED_CLOCKS="$(LAYOUT_REPORTED_$*)" \
	    SKEW_EXCLUDE="$(LAYOUT_UNBALANCED_$*)" \
	    INSERTION_LIMIT=$(CLOCK_INSERTION_NS) SKEW_LIMIT=$(CLOCK_SKEW_NS) \
	    $(LAYOUT_STA) scripts/clock_tree.tcl > $(LAYOUT_DIR)/$*/clock_tree.log 2>&1; \
	  $(call layout_result,$(LAYOUT_DIR)/$*/clock_tree.log,clock_tree: all passed)

# CLOCK_TREE_SHIFT_SDC can name a damaged copy, on which the report must fail.
CLOCK_TREE_SHIFT_SDC ?=

$(addprefix clock-tree-shift-,$(LAYOUT_SHIFT_LEVELS)): clock-tree-shift-%:
	@mkdir -p $(LAYOUT_DIR)/$*
	@env $(call layout_env,$*) CORNERS=slow SDC=$(or $(CLOCK_TREE_SHIFT_SDC),constraints/$*.shift.sdc) \
	    CLOCKS= REPORTED_CLOCKS="$(LAYOUT_SHIFT_CLOCKS_$*)" SKEW_EXCLUDE="$(LAYOUT_UNBALANCED_$*)" \
	    INSERTION_LIMIT=$(CLOCK_INSERTION_NS) SKEW_LIMIT=$(CLOCK_SKEW_NS) \
	    $(LAYOUT_STA) scripts/clock_tree.tcl > $(LAYOUT_DIR)/$*/clock_tree_shift.log 2>&1; \
	  $(call layout_result,$(LAYOUT_DIR)/$*/clock_tree_shift.log,clock_tree: all passed)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session per mode, so that each reads its own SDC.
$(addprefix flat-timing-,$(LAYOUT_LEVELS)): flat-timing-%:
	@mkdir -p $(LAYOUT_DIR)/$*
	@status=0; \
	for mode in func shift; do \
	  log=$(LAYOUT_DIR)/$*/flat_timing_$$mode.log; \
	  env $(call layout_env,$*) CORNERS="slow typ fast" MODE=$$mode SDC=constraints/$*.$$mode.sdc \
	      RESET_SOURCES="$(RESET_SOURCES_$*)" RESET_LIVE_CELLS="$(RESET_LIVE_$*)" \
	      RESET_SPREAD_CLOCK="$(RESET_SPREAD_CLOCK_$*)" RESET_SPREAD_CELLS="$(RESET_SPREAD_CELLS_$*)" \
	      RESET_SPREAD_LIMIT=$(RESET_SPREAD_NS) \
	      $(LAYOUT_STA) scripts/flat_timing.tcl > $$log 2>&1; \
	  ( $(call layout_result,$$log,flat_timing: all slacks met in mode $$mode) ) || status=1; \
	done; \
	exit $$status

# The reset report must fail on a partition whose reset arrives too late.
flat-timing-late-reset:
	@mkdir -p $(LAYOUT_DIR)/late_reset
	@log=$(LAYOUT_DIR)/late_reset/flat_timing_func.log; \
	env $(call layout_env,fdc_branch) WORK_DIR=$(LAYOUT_DIR)/late_reset CORNERS="slow typ fast" MODE=func \
	    SDC=tests/cases/fdc_branch_late_reset.sdc RESET_SOURCES="$(RESET_SOURCES_fdc_branch)" \
	    $(LAYOUT_STA) scripts/flat_timing.tcl > $$log 2>&1; code=$$?; \
	grep -E '^(reset|func |spread|FAIL)' $$log; \
	if [ $$code -ne 0 ] && grep -q -E '^FAIL  func slow clk from rst_n: recovery slack' $$log; then \
	  echo "late reset: the reset report failed as it must"; \
	else \
	  echo "late reset: the reset report did not fail, log in $$log"; false; \
	fi

.PHONY: flat-timing-late-reset

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------

ir-sum:
	@mkdir -p $(LAYOUT_DIR)
	@python3 scripts/ir_sum.py --limit $(IR_SUM_PCT) \
	    gridley_fdc=$(LAYOUT_SIGNOFF)/gridley_fdc/report.json \
	    fdc_branch=$(LAYOUT_SIGNOFF)/fdc_branch/report.json > $(LAYOUT_DIR)/ir_sum.log 2>&1; \
	  code=$$?; cat $(LAYOUT_DIR)/ir_sum.log; exit $$code

# ----------------------------------------------------------------------------
# Strict antenna ratios of the top
# ----------------------------------------------------------------------------

# The kit's antenna deck counts a gate as protected by a diode that only a
# higher metal joins, which passes the nets across the partition edge. This
# copy counts a diode only on the layers that already join it. A ratio up to
# ANTENNA_LIMIT, against the rule's 200, may stand.
# The deck opens a relative report path from the GDS's folder, so both
# paths are given whole (release run r05 lost its report that way).
ANTENNA_LIMIT   := 220
ANTENNA_THREADS ?= 2
ANTENNA_DECK    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS     ?= $(BUILD)/gridley_fdc/eco.gds
ANTENNA_DIR     := $(LAYOUT_DIR)/gridley_fdc

antenna-check:
	@mkdir -p $(ANTENNA_DIR)
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/antenna_strict.drc
	@test -f $(ANTENNA_GDS) || { echo "FAIL: no GDS at $(ANTENNA_GDS)"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" \
	    $(ANTENNA_DECK)/antenna.drc > $(ANTENNA_DIR)/antenna_strict.drc
	@for edit in "has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '"; do \
	  grep -qF "$$edit" $(ANTENNA_DIR)/antenna_strict.drc \
	    || { echo "FAIL: the kit's antenna deck no longer takes the edit: $$edit"; exit 1; }; \
	done
	@klayout -b -r $(ANTENNA_DIR)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=gridley_fdc \
	    -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -n 20 $(ANTENNA_DIR)/antenna.log; echo "FAIL: the antenna deck stopped"; exit 1; }
	@python3 scripts/antenna_ratio.py --limit $(ANTENNA_LIMIT) $(ANTENNA_DIR)/antenna.lyrdb \
	    > $(ANTENNA_DIR)/antenna_ratio.log 2>&1; \
	  code=$$?; cat $(ANTENNA_DIR)/antenna_ratio.log; exit $$code

# The ratio check passes on a report within the limit and fails on one over
# it, on one with an unreadable marker and on a missing one.
antenna-check-cases:
	@python3 scripts/antenna_ratio.py --limit $(ANTENNA_LIMIT) tests/cases/antenna_within.lyrdb
	@for report in tests/cases/antenna_over.lyrdb tests/cases/antenna_unparsed.lyrdb \
	    tests/cases/antenna_missing.lyrdb; do \
	  if python3 scripts/antenna_ratio.py --limit $(ANTENNA_LIMIT) $$report; then \
	    echo "FAIL: $$report passed"; exit 1; fi; \
	done
	@echo "antenna-check-cases: all passed"

# ----------------------------------------------------------------------------
# Joined parasitics
# ----------------------------------------------------------------------------

# A net that crosses a partition pin is written as one net of the top, its
# partition part numbered on among the top net's own nodes, since the timer
# grounds a coupling capacitance only on a node of the net that it reads.
# The joining passes on the hand-written case, whose joined net must keep
# the partition's coupling capacitance on a node of its own, and fails on a
# partition net with a resistance to another net's node.
FLAT_SPEF_CASES := tests/cases/flat_spef

flat-spef-cases:
	@mkdir -p $(LAYOUT_DIR)
	@python3 scripts/flat_spef.py --top $(FLAT_SPEF_CASES)/top.spef \
	    --partition u_part=$(FLAT_SPEF_CASES)/part.spef --out $(LAYOUT_DIR)/flat_spef_case.spef
	@sed -n '/^\*D_NET \*1 /,/^\*END/p' $(LAYOUT_DIR)/flat_spef_case.spef \
	    | grep -q -E '^[0-9]+ \*1:[0-9]+ \*6:1 0\.03$$' \
	  || { echo "FAIL: the joined net lost the partition's coupling capacitance"; exit 1; }
	@if python3 scripts/flat_spef.py --top $(FLAT_SPEF_CASES)/top.spef \
	    --partition u_part=$(FLAT_SPEF_CASES)/part_foreign.spef \
	    --out $(LAYOUT_DIR)/flat_spef_foreign.spef > /dev/null 2>&1; then \
	  echo "FAIL: a resistance to another net's node was joined"; exit 1; fi
	@echo "flat-spef-cases: all passed"
