# ============================================================================
# diffa_cae.toml -- sign-off configuration of the block
# ============================================================================

include  = "signoff/diffa_cae.limits.toml"
design   = "$design"
patience = 3

[vars]
design    = "design.json"
final     = "build/final"
synth     = "build/synth"
ir_corner = "SS"

[files]
synth = "$synth/diffa_cae.v"
odb   = "$final/diffa_cae.odb"
gds   = "$final/diffa_cae.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# Release 1.3 lowers the logic power at the same workload. Release 1.2
# (run 14) drew 12.446 mW outside the macros (79.108 mW less 66.662 mW)
# and 3.339 mW in the clock network at SS. The bounds are 90% and 80% of
# those figures.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 11.201

[[goal]]
figure = "clock_power_mw"
max    = 2.671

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
