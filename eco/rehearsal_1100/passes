# Router passes of the ECO stage (flow/eco_metal.tcl). On run 25's
# database two passes left three V3 cut-spacing markers on the spare
# flop's QN net, which runs 72 um along the block's south edge to the irq
# inverter; the third pass cleared them and moved none of 2,830 held nets.
3
