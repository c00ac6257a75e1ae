# ----------------------------------------------------------------------------
# fdc_branch.toml: sign-off configuration of the partition
# ----------------------------------------------------------------------------

include = "signoff/fdc_branch.limits.toml"
design  = "designs/fdc_branch.json"

# Build folder of this level; make passes its own with -D level=FOLDER.
[vars]
level = "build/fdc_branch"

[files]
synth = "$level/synth.v"
odb   = "$level/eco.odb"
gds   = "$level/eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdc_branch.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdc_branch.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Inputs come from top-level registers 2.5 ns after the clock, and outputs
# leave 2.5 ns after it, which leaves the top 5.0 ns of a carrier period.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 5.018]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 17.5]

[[timing.port]]
name    = ["clk"]
driver  = "sg13g2_buf_8"
load_ff = 20.0

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched through the existing scan ports after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition keeps test_mode in its scan interface, but its clock gates open through scan_en in shift, so it reads no test_mode"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The partition at its own ports: a SAVE keeps the slot given with its strobe
# when ctl_profile moves after it, and a live set write during a SAVE is
# performed. The agent and bridge of the top bench never make either case
# (record runs/m01_mutant_survivors.rst).
[[extra_bench]]
top      = "fdc_branch_tb"
files    = ["tb/fdc_branch_tb.sv"]
plusargs = ["+test=sequences"]
