# ============================================================================
# diffa_cae_block.toml -- sign-off configuration shared by both speed grades
# ============================================================================

# Included by signoff/diffa_cae.toml (1.0 GHz) and signoff/diffa_cae_1100.toml
# (1.1 GHz), which give the limits, the design list, the build folders,
# the modes and the power goals of their grade.
design   = "$design"
patience = 3

[files]
synth = "$synth/diffa_cae.v"
odb   = "$final/diffa_cae.odb"
gds   = "$final/diffa_cae.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
corner   = "$ir_corner"

# The block keeps half of the 3% IR budget, and the SoC grid the other half
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1_reg"]
reason = "the core reset is asynchronous and enters through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.request_reg", "u_crossing.ack_reg", "u_crossing.report_request_reg", "u_crossing.report_ack_reg"]
reason = "four-phase enable and frame-report handshakes, one bit each way"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.g_entry[*].entry_h[*]_reg", "u_ahb_regs.g_entry[*].entry_v[*]_reg", "u_ahb_regs.pass_reg", "u_ahb_regs.last_row[*]_reg", "u_ahb_regs.last_stripe[*]_reg"]
to     = ["u_seq.work_table_h[*]_reg", "u_seq.work_table_v[*]_reg", "u_seq.work_pass_reg", "u_seq.work_last_row[*]_reg", "u_seq.work_last_stripe[*]_reg"]
reason = "configuration copied at a TUSER beat only while the synchronized request is high; the fabric accepts no configuration write then"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.report_tlast_error_reg", "u_crossing.report_tuser_error_reg"]
to     = ["u_ahb_regs.frames_failed[*]_reg", "u_ahb_regs.int_status[*]_reg"]
reason = "frame error flags held with the report request and read when its synchronized copy rises"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the hclk to the clk domain"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[20]",
          "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-wide and word-addressed, SEQ and NONSEQ transfers are taken alike, and write data above a register's fields is ignored"
