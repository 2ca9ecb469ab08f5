# ==============================================================================
# glaze_pfc.toml
# Sign-off configuration of the Glaze-PFC block
# ==============================================================================

include = "signoff/glaze_pfc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/glaze_pfc.v"
odb   = "build/final/glaze_pfc.odb"
gds   = "build/final/glaze_pfc.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/glaze_pfc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/glaze_pfc_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The views come from the kit stage of the flow, which drops the internal power
# of the fakeram Liberty files. The specification's macro power is added on
# top, so the clock-pin energy would otherwise be counted twice.
[[macro]]
name  = "fakeram_256x64"
lef   = "build/kit/lef/fakeram_256x64.lef"
lib   = "build/kit/lib_nopower/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "build/kit/lef/fakeram7_64x28.lef"
lib   = "build/kit/lib_nopower/fakeram7_64x28.lib"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "build/kit/lef/fakeregfile_32x46.lef"
lib   = "build/kit/lib_nopower/fakeregfile_32x46.lib"
model = ["tb/models/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Test logic
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, and functional use holds both test controls low"

[[inserted]]
hold   = { scan_en = 0 }
stage  = "synthesis"
reason = "every clock gate takes scan_en on its test enable so that shift clocks all registers; it is low in functional use"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch where a chain passes from pclk registers to clk registers, clocked from the clock net of the pclk flop before it and transparent while pclk is low"

[[allow]]
what   = "unread_input"
names  = ["core_req_addr[0]", "core_req_addr[1]", "core_req_addr[2]", "core_req_addr[3]", "core_req_addr[4]", "core_req_addr[5]"]
reason = "the byte offset within a line, since every request names a whole 64-byte line"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits that no register field holds, which are ignored on writes"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin asserts asynchronously and clears only the two stages of its own reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high through the shift"

[[crossing]]
scheme = "synchroniser"
from   = ["*core_running*", "*config_taken*", "*count_taken*"]
reason = "core reset state and the core side of both handshakes, each a level into a glaze_sync in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*config_request*", "*count_request*"]
reason = "APB side of the configuration and counter handshakes, each a level into a glaze_sync in the clk domain"

[[crossing]]
scheme = "qualified"
from   = ["*config_word*"]
reason = "the held configuration word is stable from its request until the acknowledge returns, and the core copy loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["*count_snapshot*"]
reason = "the counter snapshot is loaded on the core edge that raises the acknowledge, and the APB read data loads only after the acknowledge has passed its two-stage synchronizer"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "+test=workload"

# The chip grid feeds the block where its M8 straps cross the block's M7 straps
# of the same net. The M8 straps are taken at a 20 um pitch, VDD at y = 10 + 20j
# and VSS at y = 20 + 20j. The M7 straps stand at x = 5.152 + 10.8k (VDD) and
# x = 4.160 + 10.8k (VSS), 2.16 um of margin plus the strap offset, which the
# outline's size does not move.
sources.VDD = [
    ["M7",   5.152,  10.0], ["M7",  15.952,  10.0], ["M7",  26.752,  10.0], ["M7",  37.552,  10.0], ["M7",  48.352,  10.0], ["M7",  59.152,  10.0], ["M7",  69.952,  10.0],
    ["M7",  80.752,  10.0], ["M7",  91.552,  10.0], ["M7", 102.352,  10.0], ["M7", 113.152,  10.0], ["M7", 123.952,  10.0], ["M7", 134.752,  10.0], ["M7", 145.552,  10.0],
    ["M7", 156.352,  10.0], ["M7", 167.152,  10.0], ["M7", 177.952,  10.0], ["M7", 188.752,  10.0], ["M7", 199.552,  10.0], ["M7", 210.352,  10.0], ["M7", 221.152,  10.0],
    ["M7",   5.152,  30.0], ["M7",  15.952,  30.0], ["M7",  26.752,  30.0], ["M7",  37.552,  30.0], ["M7",  48.352,  30.0], ["M7",  59.152,  30.0], ["M7",  69.952,  30.0],
    ["M7",  80.752,  30.0], ["M7",  91.552,  30.0], ["M7", 102.352,  30.0], ["M7", 113.152,  30.0], ["M7", 123.952,  30.0], ["M7", 134.752,  30.0], ["M7", 145.552,  30.0],
    ["M7", 156.352,  30.0], ["M7", 167.152,  30.0], ["M7", 177.952,  30.0], ["M7", 188.752,  30.0], ["M7", 199.552,  30.0], ["M7", 210.352,  30.0], ["M7", 221.152,  30.0],
    ["M7",   5.152,  50.0], ["M7",  15.952,  50.0], ["M7",  26.752,  50.0], ["M7",  37.552,  50.0], ["M7",  48.352,  50.0], ["M7",  59.152,  50.0], ["M7",  69.952,  50.0],
    ["M7",  80.752,  50.0], ["M7",  91.552,  50.0], ["M7", 102.352,  50.0], ["M7", 113.152,  50.0], ["M7", 123.952,  50.0], ["M7", 134.752,  50.0], ["M7", 145.552,  50.0],
    ["M7", 156.352,  50.0], ["M7", 167.152,  50.0], ["M7", 177.952,  50.0], ["M7", 188.752,  50.0], ["M7", 199.552,  50.0], ["M7", 210.352,  50.0], ["M7", 221.152,  50.0],
    ["M7",   5.152,  70.0], ["M7",  15.952,  70.0], ["M7",  26.752,  70.0], ["M7",  37.552,  70.0], ["M7",  48.352,  70.0], ["M7",  59.152,  70.0], ["M7",  69.952,  70.0],
    ["M7",  80.752,  70.0], ["M7",  91.552,  70.0], ["M7", 102.352,  70.0], ["M7", 113.152,  70.0], ["M7", 123.952,  70.0], ["M7", 134.752,  70.0], ["M7", 145.552,  70.0],
    ["M7", 156.352,  70.0], ["M7", 167.152,  70.0], ["M7", 177.952,  70.0], ["M7", 188.752,  70.0], ["M7", 199.552,  70.0], ["M7", 210.352,  70.0], ["M7", 221.152,  70.0],
    ["M7",   5.152,  90.0], ["M7",  15.952,  90.0], ["M7",  26.752,  90.0], ["M7",  37.552,  90.0], ["M7",  48.352,  90.0], ["M7",  59.152,  90.0], ["M7",  69.952,  90.0],
    ["M7",  80.752,  90.0], ["M7",  91.552,  90.0], ["M7", 102.352,  90.0], ["M7", 113.152,  90.0], ["M7", 123.952,  90.0], ["M7", 134.752,  90.0], ["M7", 145.552,  90.0],
    ["M7", 156.352,  90.0], ["M7", 167.152,  90.0], ["M7", 177.952,  90.0], ["M7", 188.752,  90.0], ["M7", 199.552,  90.0], ["M7", 210.352,  90.0], ["M7", 221.152,  90.0],
    ["M7",   5.152, 110.0], ["M7",  15.952, 110.0], ["M7",  26.752, 110.0], ["M7",  37.552, 110.0], ["M7",  48.352, 110.0], ["M7",  59.152, 110.0], ["M7",  69.952, 110.0],
    ["M7",  80.752, 110.0], ["M7",  91.552, 110.0], ["M7", 102.352, 110.0], ["M7", 113.152, 110.0], ["M7", 123.952, 110.0], ["M7", 134.752, 110.0], ["M7", 145.552, 110.0],
    ["M7", 156.352, 110.0], ["M7", 167.152, 110.0], ["M7", 177.952, 110.0], ["M7", 188.752, 110.0], ["M7", 199.552, 110.0], ["M7", 210.352, 110.0], ["M7", 221.152, 110.0],
    ["M7",   5.152, 130.0], ["M7",  15.952, 130.0], ["M7",  26.752, 130.0], ["M7",  37.552, 130.0], ["M7",  48.352, 130.0], ["M7",  59.152, 130.0], ["M7",  69.952, 130.0],
    ["M7",  80.752, 130.0], ["M7",  91.552, 130.0], ["M7", 102.352, 130.0], ["M7", 113.152, 130.0], ["M7", 123.952, 130.0], ["M7", 134.752, 130.0], ["M7", 145.552, 130.0],
    ["M7", 156.352, 130.0], ["M7", 167.152, 130.0], ["M7", 177.952, 130.0], ["M7", 188.752, 130.0], ["M7", 199.552, 130.0], ["M7", 210.352, 130.0], ["M7", 221.152, 130.0],
]
sources.VSS = [
    ["M7",   4.160,  20.0], ["M7",  14.960,  20.0], ["M7",  25.760,  20.0], ["M7",  36.560,  20.0], ["M7",  47.360,  20.0], ["M7",  58.160,  20.0], ["M7",  68.960,  20.0],
    ["M7",  79.760,  20.0], ["M7",  90.560,  20.0], ["M7", 101.360,  20.0], ["M7", 112.160,  20.0], ["M7", 122.960,  20.0], ["M7", 133.760,  20.0], ["M7", 144.560,  20.0],
    ["M7", 155.360,  20.0], ["M7", 166.160,  20.0], ["M7", 176.960,  20.0], ["M7", 187.760,  20.0], ["M7", 198.560,  20.0], ["M7", 209.360,  20.0], ["M7", 220.160,  20.0],
    ["M7",   4.160,  40.0], ["M7",  14.960,  40.0], ["M7",  25.760,  40.0], ["M7",  36.560,  40.0], ["M7",  47.360,  40.0], ["M7",  58.160,  40.0], ["M7",  68.960,  40.0],
    ["M7",  79.760,  40.0], ["M7",  90.560,  40.0], ["M7", 101.360,  40.0], ["M7", 112.160,  40.0], ["M7", 122.960,  40.0], ["M7", 133.760,  40.0], ["M7", 144.560,  40.0],
    ["M7", 155.360,  40.0], ["M7", 166.160,  40.0], ["M7", 176.960,  40.0], ["M7", 187.760,  40.0], ["M7", 198.560,  40.0], ["M7", 209.360,  40.0], ["M7", 220.160,  40.0],
    ["M7",   4.160,  60.0], ["M7",  14.960,  60.0], ["M7",  25.760,  60.0], ["M7",  36.560,  60.0], ["M7",  47.360,  60.0], ["M7",  58.160,  60.0], ["M7",  68.960,  60.0],
    ["M7",  79.760,  60.0], ["M7",  90.560,  60.0], ["M7", 101.360,  60.0], ["M7", 112.160,  60.0], ["M7", 122.960,  60.0], ["M7", 133.760,  60.0], ["M7", 144.560,  60.0],
    ["M7", 155.360,  60.0], ["M7", 166.160,  60.0], ["M7", 176.960,  60.0], ["M7", 187.760,  60.0], ["M7", 198.560,  60.0], ["M7", 209.360,  60.0], ["M7", 220.160,  60.0],
    ["M7",   4.160,  80.0], ["M7",  14.960,  80.0], ["M7",  25.760,  80.0], ["M7",  36.560,  80.0], ["M7",  47.360,  80.0], ["M7",  58.160,  80.0], ["M7",  68.960,  80.0],
    ["M7",  79.760,  80.0], ["M7",  90.560,  80.0], ["M7", 101.360,  80.0], ["M7", 112.160,  80.0], ["M7", 122.960,  80.0], ["M7", 133.760,  80.0], ["M7", 144.560,  80.0],
    ["M7", 155.360,  80.0], ["M7", 166.160,  80.0], ["M7", 176.960,  80.0], ["M7", 187.760,  80.0], ["M7", 198.560,  80.0], ["M7", 209.360,  80.0], ["M7", 220.160,  80.0],
    ["M7",   4.160, 100.0], ["M7",  14.960, 100.0], ["M7",  25.760, 100.0], ["M7",  36.560, 100.0], ["M7",  47.360, 100.0], ["M7",  58.160, 100.0], ["M7",  68.960, 100.0],
    ["M7",  79.760, 100.0], ["M7",  90.560, 100.0], ["M7", 101.360, 100.0], ["M7", 112.160, 100.0], ["M7", 122.960, 100.0], ["M7", 133.760, 100.0], ["M7", 144.560, 100.0],
    ["M7", 155.360, 100.0], ["M7", 166.160, 100.0], ["M7", 176.960, 100.0], ["M7", 187.760, 100.0], ["M7", 198.560, 100.0], ["M7", 209.360, 100.0], ["M7", 220.160, 100.0],
    ["M7",   4.160, 120.0], ["M7",  14.960, 120.0], ["M7",  25.760, 120.0], ["M7",  36.560, 120.0], ["M7",  47.360, 120.0], ["M7",  58.160, 120.0], ["M7",  68.960, 120.0],
    ["M7",  79.760, 120.0], ["M7",  90.560, 120.0], ["M7", 101.360, 120.0], ["M7", 112.160, 120.0], ["M7", 122.960, 120.0], ["M7", 133.760, 120.0], ["M7", 144.560, 120.0],
    ["M7", 155.360, 120.0], ["M7", 166.160, 120.0], ["M7", 176.960, 120.0], ["M7", 187.760, 120.0], ["M7", 198.560, 120.0], ["M7", 209.360, 120.0], ["M7", 220.160, 120.0],
]
