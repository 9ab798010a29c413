# Diffa-CAE 1.1 GHz speed grade limits (specification)
#
# The same block, footprint, pins, modes and port budgets as the 1.0 GHz
# grade, closed with the core clock at 1.1 GHz at the slow corner. The
# macro powers scale with the clock from the 1 GHz estimates.

kind  = "block"
kit   = "asap7"
cells = 104000                       # ceiling: twice the planned 52,000

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

[power]
macro_mw.fakeram7_256x256 = 11.0     # per macro at 1.1 GHz: 10, 6, 3 mW at 1 GHz scaled
macro_mw.fakeram_256x128  = 6.6      # with the clock, abstract model estimate
macro_mw.fakeram7_256x32  = 3.3

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909                # 1.1 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# Input stream
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 20.0

# Output stream
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# AHB-Lite, its reset and the interrupt
[[timing.port]]
name      = ["ahb_*", "irq", "hresetn"]
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# rst_n and scan ports in func
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# Throughput
[[goal]]
figure = "bench_pixels_per_kcycle"   # accepted input beats per 1000 cycles within a frame
min    = 1000

# Outline fixed at RTL freeze: 4:3 die of 201.960 x 151.470 um, from 52%
# utilization of cells and macros over the core at the first floorplan
[[goal]]
figure = "die_area_um2"
min    = 30590
max    = 30591
