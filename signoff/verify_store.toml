# ============================================================================
# verify_store.toml : sign-off configuration of the verify store partition
# ============================================================================

include = "signoff/verify_store.limits.toml"
design  = "designs/verify_store.json"

[files]
synth = "build/verify_store/results/asap7/verify_store/base/1_2_yosys.v"
odb   = "build/verify_store/results/asap7/verify_store/base/6_final.odb"
gds   = "build/verify_store/results/asap7/verify_store/base/6_final.gds"

# store-level bench, driving requests that no bank sends
[[extra_bench]]
top       = "verify_store_tb"
files     = ["tb/verify_store_tb.sv"]
plusargs  = ["+test=directed", "+test=random +seed=3", "+test=reset +seed=5"]
timescale = "1ns/1ps"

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
