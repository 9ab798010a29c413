# Held nets routed again with the changed nets (flow/eco_metal.tcl)
u_ahb_regs.g_metal_rev\[3\].u_bit.low
