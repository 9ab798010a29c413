spare_ahb_regs_oai22_0 spare_ahb_regs_nor2_0 spare_ahb_regs_nor2_1 spare_ahb_regs_flop_0
