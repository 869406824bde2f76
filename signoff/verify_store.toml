# ============================================================================
# verify_store.toml : sign-off configuration of the verify store partition
# ============================================================================

include = "signoff/verify_store.limits.toml"
design  = "designs/verify_store.json"

[files]
synth = "build/verify_store/results/asap7/verify_store/base/1_2_yosys.v"
odb   = "build/verify_store/results/asap7/verify_store/base/6_final.odb"
gds   = "build/verify_store/results/asap7/verify_store/base/6_final.gds"

# The level's bench is the store-level bench (designs/verify_store.json),
# which drives requests that no bank sends, among them reads and writes of
# one set at every distance the specification gives an outcome for. The
# top's bench exercises the store inside the top, at the top's sign-off.

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/verify_store/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/verify_store/shift.sdc"]

# ============================================================================
# Port budgets: 25% of the period inside the partition, 35% of the request bus
# ============================================================================
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.603]
output_ns = [0.0, 0.703]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["rst_n", "scan_en", "test_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.703]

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
