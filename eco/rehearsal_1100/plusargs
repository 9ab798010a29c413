registers +metal_rev=1
