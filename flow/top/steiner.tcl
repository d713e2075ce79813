# LONG NETS
# Wire-length trees join the four lanes' pins of a shared register one after the other, and its
# buffers then string along them, so the last lane sits 600 um down a 280 um reach. Nets over
# 200 um get trees that weigh the path from the driver as well.
set_routing_alpha 0.6 -min_hpwl 200
