# ----------------------------------------------------------------------------
# txe_common.toml
# Sign-off settings shared by the txe levels and the speed grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, since each address is a register or reads as zero"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "accesses are word aligned, so the two low address bits select nothing"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wstrb[2]", "s_axil_wstrb[3]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a writable bit above bit 15, so the upper two data bytes and their strobes are ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# In shift, test_mode bypasses both reset synchronizers and the reset pins
# reach every register directly
[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "test_mode routes each reset pin around its synchronizer to every register, and the pins are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_csr.u_cfg_cdc.request",
    "u_csr.u_cfg_cdc.acknowledge",
    "u_csr.u_cfg_cdc.core_alive",
    "u_csr.u_status_cdc.request",
    "u_csr.u_status_cdc.acknowledge",
]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the core's out-of-reset flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_cfg_cdc.hold_*", "u_csr.u_status_cdc.hold_snapshot"]
reason = "held words without reset, loaded before the request opens and stable while it is open; the other side copies them on its synchronized request"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# Over 10,000 cells the kit's extra rules run on one core for over an hour on
# this die, so the main rules run as at a release.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The idle and quarter-rate power runs use the same analysis with -D activity=
# and -D window= set to the bench run and the FIGURE names of its window.
[power]
workload = "$activity"
from_ns  = "${window}_start_ns"
to_ns    = "${window}_end_ns"
