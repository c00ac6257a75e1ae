# ----------------------------------------------------------------------------
# gridley_fdc.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/gridley_fdc.limits.toml"
design  = "designs/gridley_fdc.json"

# Build folders of this level and of the partition; make passes its own
# with -D level=FOLDER -D partition=FOLDER.
[vars]
level     = "build/gridley_fdc"
partition = "build/fdc_branch"

[files]
synth = "$level/synth.v"
odb   = "$level/eco.odb"
gds   = "$level/eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gridley_fdc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gridley_fdc.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports get 40% of the period of the clock that shifts their chain.
[[timing.port]]
name       = ["scan_in*"]
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]

# The tester holds the functional inputs during shift, and the outputs are
# not observed, so they get the scan budget.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "fdc_branch"
lef  = "$partition/fdc_branch.lef"
gds  = "$partition/eco.gds"
lib  = { slow = "$partition/fdc_branch_slow.lib", typical = "$partition/fdc_branch_typ.lib", fast = "$partition/fdc_branch_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched through the existing scan ports after placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Flops are named by their unit's instance path and register, as the
# synthesized netlist gives them.

[[crossing]]
scheme = "reset"
from   = ["rst_c0_n", "rst_c1_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_c0_n", "rst_c1_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test_mode holds every synchronized reset inactive in shift, so the pins reach only the idle synchronizer stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_agent_c*.cmd_ack", "u_agent_c*.stopping", "u_agent_c*.stopped", "u_reset_sync_c*.rst_out_n"]
to     = ["u_domain_ctrl_c*.u_sync_*.meta"]
reason = "the agent acknowledge, its stop flags and the synchronized carrier reset are levels, each synchronized into clk_cfg"

[[crossing]]
scheme = "synchroniser"
from   = ["*cmd_req"]
to     = ["u_agent_c*.u_sync_req.meta"]
reason = "the four-phase command request is a level synchronized by the carrier agent"

[[crossing]]
scheme = "synchroniser"
from   = ["u_*.req"]
to     = ["u_bridge_c*.u_sync_req.meta"]
reason = "the four-phase bridge request is a level synchronized by the carrier half of the bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_c*.ack"]
to     = ["u_regport.g_request*.u_request.u_sync_ack.meta"]
reason = "the four-phase bridge acknowledge is a level synchronized by the requesting half"

[[crossing]]
scheme = "qualified"
from   = ["*cmd_stop"]
reason = "the command bit is held stable while the request is high and is captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.g_request*.u_request.we", "u_regport.g_request*.u_request.addr*", "u_regport.g_request*.u_request.wdata*"]
reason = "the bridge payload is held stable while the request is high and is captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_c*.err", "u_bridge_c*.rdata*"]
reason = "the bridge response is held stable while the acknowledge is high and is captured after the synchronized acknowledge"
