# Diffa-CAE

Diffa-CAE is a recursive edge-aware stereo cost aggregation engine, hardened
as a flat ASAP7 block (`diffa_cae`) for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). It filters 16 disparity costs per pixel with three banks of
first-order recursive filters steered by the edges of a guide image, at one
pixel per cycle, and picks the local winner. An AHB-Lite register block on a
400 MHz fabric clock holds the configuration. Eight single-port SRAM macros
hold the row reversal buffer, the column state and the previous guide row.

Status and figures are being entered as the first runs complete.

## Test command

    make ci

It needs OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus
Verilog, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off tool.
