# ============================================================================
# distinct_filter.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/distinct_filter.limits.toml", "signoff/distinct_filter.sources.toml"]
design  = "design.json"
patience = 4

[vars]
bank_views  = "build/fingerprint_bank/views"
store_views = "build/verify_store/views"

[files]
synth = "build/distinct_filter/results/asap7/distinct_filter/base/1_2_yosys.v"
odb   = "build/distinct_filter/results/asap7/distinct_filter/base/6_final.odb"
gds   = "build/distinct_filter/results/asap7/distinct_filter/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/distinct_filter/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/distinct_filter/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fingerprint_bank"
lef  = "$bank_views/fingerprint_bank.lef"
gds  = "build/fingerprint_bank/results/asap7/fingerprint_bank/base/6_final.gds"
lib  = { slow = "$bank_views/fingerprint_bank_slow.lib", typical = "$bank_views/fingerprint_bank_typ.lib", fast = "$bank_views/fingerprint_bank_fast.lib" }

[[macro]]
name = "verify_store"
lef  = "$store_views/verify_store.lef"
gds  = "build/verify_store/results/asap7/verify_store/base/6_final.gds"
lib  = { slow = "$store_views/verify_store_slow.lib", typical = "$store_views/verify_store_typ.lib", fast = "$store_views/verify_store_fast.lib" }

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
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the register block treats every AHB-Lite transfer as a single word access: HBURST and HPROT carry nothing it uses, and HTRANS[1] alone tells NONSEQ or SEQ from IDLE or BUSY"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable register bits are CTRL's clear (bit 0) and snapshot (bit 1); the other write data bits are ignored"

[[allow]]
what   = "constant_output"
names  = ["spill_data[123]", "spill_data[124]", "spill_data[125]", "spill_data[126]", "spill_data[127]"]
reason = "a spill record is 123 bits wide and the spill stream word 128, so its top five bits are driven low"

# ============================================================================
# hresetn as an AHB input
# ============================================================================
# AHB-Lite releases HRESETn on an HCLK edge, and the address-phase capture
# samples the pin as data (interface, section 7.2), so it is timed under
# the AHB inputs' budget.
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.0]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 10

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_core_sync.stage1", "u_east_reset_sync.stage1"]
modes  = ["func"]
reason = "the raw core reset pin enters only the core domain's two-flop synchronizers; in test mode the pins drive the resets directly. hresetn is timed as an AHB input on hclk (AHB-Lite releases it on an HCLK edge): the address-phase capture samples it as data, and it enters the hclk domain's reset through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.u_core_sync.data_out", "u_reset_control.u_hclk_sync.data_out"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so that the register block and the core leave reset together"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_block.u_clear_source.request", "u_register_block.u_clear_sink.acknowledge", "u_register_block.u_clear_sink.busy", "u_register_block.u_snapshot_source.request", "u_register_block.u_snapshot_sink.acknowledge", "u_register_block.core_idle_core", "u_register_block.scan_open_core"]
reason = "four-phase request and acknowledge handshakes of CTRL's clear and snapshot, and the core's idle and scan status levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.u_counters.snapshot"]
to     = ["u_register_block.ahb_hrdata"]
reason = "the counter snapshot is held in the core domain while the snapshot handshake is open, and the register block reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "in the functional mode scan_en is held low, so no partition captures scan_in; the shift mode times these ports"
