# ============================================================================
# ucf_common.toml : sign-off settings shared by the layout and its ECOs
# ============================================================================

design = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ucf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ucf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The shipped models OR a write into the old word, and the register file's
# has other ports than its LEF
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched by placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "address bits 1:0 are ignored, and FUSE_EN bits 4:0 and CTRL bit 0 are the only writable bits (Boerne-UCF interface specification, section 8)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.fuse_en", "u_apb.sweep_request", "u_apb.snapshot_request"]
reason = "pattern enables (quasi-static), sweep command request and snapshot request, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["sweep_acknowledge", "u_counters.snapshot_acknowledge", "clk_reset", "sweep_busy"]
reason = "sweep and snapshot acknowledges, clk reset state and sweep running, clk to pclk"

[[crossing]]
scheme   = "qualified"
from     = ["u_counters.snapshot"]
gated_by = ["u_apb.u_clk_sync.out"]
reason   = "counter snapshot held under the four-phase handshake and read only once the acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its three-flop synchronizer"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The acknowledge of a counter read falls about 3 ns after its request, so
# it is seen low in pclk before the next read decides, and WAIT_LOW is never
# entered with the specified clocks. The entry into WAIT_LOW and its reset
# arm stay listed, because their lines read the same as reached lines of
# the response logic and a text would take those out too.
[[coverage.exclude]]
module = "ucf_apb"
text   = ["WAIT_LOW: begin", "end else if (!snapshot_seen) begin"]
reason = "a counter read never starts while the previous acknowledge is still seen, at the specified clk and pclk periods"
