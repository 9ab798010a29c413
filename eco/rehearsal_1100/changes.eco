# Metal-only ECO rehearsal of the 1.1 GHz grade: the change of
# eco/rehearsal on the grade's netlist, whose synthesized cells have other
# numbers than release 1.3's.

# Metal revision 0 to 1: bit 0 moves from its TIELO to its TIEHI cell
disconnect _35841_ A
connect    _35841_ A u_ahb_regs.g_metal_rev\[0\].u_bit.high

# Interrupt register rebuilt from the spare cells of the ahb_regs cluster.
# The OA222 of the status and enable flags (_35254_) becomes OAI22, NOR2
# and NOR2, and the register becomes the cluster's spare flop. The old gate
# and register stay in place, the register on its scan chain.
net eco_irq_ab_n
net eco_irq_c_n
net eco_irq_any

disconnect spare_ahb_regs_oai22_0 A1
disconnect spare_ahb_regs_oai22_0 A2
disconnect spare_ahb_regs_oai22_0 B1
disconnect spare_ahb_regs_oai22_0 B2
connect    spare_ahb_regs_oai22_0 A1 _00047_
connect    spare_ahb_regs_oai22_0 A2 _00045_
connect    spare_ahb_regs_oai22_0 B1 _00009_
connect    spare_ahb_regs_oai22_0 B2 _00008_
connect    spare_ahb_regs_oai22_0 Y  eco_irq_ab_n

disconnect spare_ahb_regs_nor2_0 A
disconnect spare_ahb_regs_nor2_0 B
connect    spare_ahb_regs_nor2_0 A _00044_
connect    spare_ahb_regs_nor2_0 B _00046_
connect    spare_ahb_regs_nor2_0 Y eco_irq_c_n

disconnect spare_ahb_regs_nor2_1 A
disconnect spare_ahb_regs_nor2_1 B
connect    spare_ahb_regs_nor2_1 A eco_irq_ab_n
connect    spare_ahb_regs_nor2_1 B eco_irq_c_n
connect    spare_ahb_regs_nor2_1 Y eco_irq_any

disconnect _35255_ B
connect    _35255_ B eco_irq_any

# The spare flop is stitched into a scan chain like any register, so SE
# and SI stay as they are and its QN net already drives the next scan
# input. The irq output's inverter joins that net instead of a new one.
disconnect spare_ahb_regs_flop_0 D
connect    spare_ahb_regs_flop_0 D  _00891_

disconnect _34919_ A
connect    _34919_ A spare_ahb_regs_flop_0_QN
