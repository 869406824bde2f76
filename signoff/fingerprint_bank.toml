# ============================================================================
# fingerprint_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/fingerprint_bank.limits.toml"
design  = "designs/fingerprint_bank.json"

[files]
synth = "build/fingerprint_bank/results/asap7/fingerprint_bank/base/1_2_yosys.v"
odb   = "build/fingerprint_bank/results/asap7/fingerprint_bank/base/6_final.odb"
gds   = "build/fingerprint_bank/results/asap7/fingerprint_bank/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/fingerprint_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fingerprint_bank/shift.sdc"]

# ============================================================================
# Port budgets: 25% of the period inside the partition
# ============================================================================
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.703]
output_ns = [0.0, 0.703]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and chains are stitched after placement"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["vrsp_valid"]
reason = "a response returns in a fixed slot VERIFY_LATENCY cycles after its request, so the bank takes it by its own slot ring; vrsp_valid is read only by a simulation assertion that checks the slot"
