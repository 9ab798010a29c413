# Held nets routed again with the changed nets (flow/eco_metal.tcl)
_00034_
