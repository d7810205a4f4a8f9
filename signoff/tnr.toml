# ============================================================================
# tnr.toml : sign-off configuration of the tnr level
# ============================================================================

include = ["signoff/tnr.limits.toml", "signoff/tnr.power.toml"]
design  = "design.json"
patience = 4

# axil_clk is clk divided by two in the SoC, its rising edges on alternate
# clk rising edges (specification 4.1), so paths between the two clocks are
# synchronous and fully timed, with no synchronizer between them.
related_clocks = [["axil_clk", "clk"]]

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The scan ports carry no functional data. In func mode they take the output
# stream's budget, so that the chain ends stay timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each taken through two plain flops in every receiving domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets directly and holds them inactive while shifting"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis by the flow"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch where a scan chain passes from clk flops to axil_clk flops, added by the flow's scan stitching"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only (interface specification, section 5); bit 0 would mark EXOKAY, which AXI4-Lite does not use"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words and byte-address bits 1:0 are ignored (interface specification, section 5)"

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# The ECO stage (flow/eco.tcl) starts from the routed database. It swaps
# cells between threshold-voltage flavours in place, adds hold buffers with
# every start cell locked, and routes every signal net again from its route
# guides. Placement and the clock tree keep, and new cells are allowed.
[frozen]
start  = "build/flow/route.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "hold ECO on the routed database, fillers aside"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The small views kept under version control equal the ones that make
# handoff has just built from the final database.

[[rebuilt]]
committed = "views/tnr.lef"
built     = "build/handoff/tnr.lef"

[[rebuilt]]
committed = "views/tnr_slow.lib"
built     = "build/handoff/tnr_slow.lib"

[[rebuilt]]
committed = "views/tnr_fast.lib"
built     = "build/handoff/tnr_fast.lib"

[[rebuilt]]
committed = "views/tnr_func.sdc"
built     = "build/handoff/tnr_func.sdc"

[[rebuilt]]
committed = "views/tnr_shift.sdc"
built     = "build/handoff/tnr_shift.sdc"
