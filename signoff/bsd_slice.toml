# ----------------------------------------------------------------------------
# bsd_slice.toml -- sign-off configuration of the decoder slice
# ----------------------------------------------------------------------------

include = ["signoff/bsd_slice.limits.toml", "signoff/bsd_slice_power.toml"]
design  = "design.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bsd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bsd_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bsd_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/bsd_slice_mbist.sdc"]

# ============================================================================
# Flow results
# ============================================================================

[files]
synth = "build/flow/results/asap7/bsd_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/bsd_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/bsd_slice/base/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

# Each lib is a copy of the kit's view with its power groups removed, which
# scripts/strip_macro_power.py writes at build time. Macro power is then
# exactly the budget in power.macro_mw.

[[macro]]
name = "fakeram7_256x34"
lib  = "build/views/fakeram7_256x34.lib"

[[macro]]
name = "fakeram7_64x21"
lib  = "build/views/fakeram7_64x21.lib"

[[macro]]
name = "fakeram_256x128"
lib  = "build/views/fakeram_256x128.lib"

[[macro]]
name  = "fakeregfile_64x64"
lib   = "build/views/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_32x46"
lib  = "build/views/fakeram_32x46.lib"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through bsd_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift", "capture", "mbist"]
reason = "the reset synchronizers are not scanned and stay in the reset path in every test mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.rst_n", "u_apb_reset.rst_n"]
reason = "each domain's synchronized reset enters the other domains through the request synchronizer of bsd_cdc_word"

# Held-word handshakes between clk, apb_pclk and tap_tck
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_start_cdc.request", "u_apb.u_start_cdc.acknowledge", "u_apb.u_start_cdc.armed",
          "u_apb.u_status_cdc.request", "u_apb.u_status_cdc.acknowledge", "u_apb.u_status_cdc.armed",
          "u_tap.u_status_cdc.request", "u_tap.u_status_cdc.acknowledge", "u_tap.u_status_cdc.armed"]
reason = "request, acknowledge and arming toggles of bsd_cdc_word, each through bsd_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_start_cdc.hold_word", "u_apb.u_status_cdc.hold_word", "u_tap.u_status_cdc.hold_word"]
reason = "held word, loaded by the destination only on a change of the synchronized request"

# TAP to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_run_toggle", "u_tap.tap_in_reset"]
reason = "MBIST start toggle and Test-Logic-Reset flag, each through bsd_sync in the MBIST engine"

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the flow after synthesis, and scan_out is tied low in the RTL"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "APB4 protection attributes carry no meaning for this block"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "a tester strap that no logic reads, since clock gates and scan flops take scan_en"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "the lockup latch (DLLx1) where scan chain 30 crosses from clk to apb_pclk during shift (specification, section 7.1)"

[[allow]]
what   = "constant_output"
names  = ["lbl_data[10]", "lbl_data[11]", "lbl_data[12]", "lbl_data[13]", "lbl_data[14]", "lbl_data[15]"]
reason = "reserved bits of the label word, sent as zero"

# ============================================================================
# Coverage exclusions
# ============================================================================

[[coverage.exclude]]
module = "bsd_cache"
text   = ["default: begin"]
reason = "phase is reset to IDLE and only ever assigned its six named codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "bsd_trie"
text   = ["default: state <= S_IDLE"]
reason = "the frame controller queues only the six named command codes, so head_op is never 6 or 7"

[[coverage.exclude]]
module = "bsd_trie"
text   = ["default: begin"]
reason = "state is reset to S_IDLE and only ever assigned its 21 named codes, so the other eleven never occur"

# ============================================================================
# Power
# ============================================================================

[power]
mode     = "func"
workload = "test=workload"
