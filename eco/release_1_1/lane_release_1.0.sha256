a9aaaba06a9f5c7bbe3d10321563d854e8bf32450e72a713fcca2dd92ad072a1  build/tlsrx_lane/views/tlsrx_lane.lef
a1ce059cd18171a506a38221ca9fd680e214a55e4c3c08d53d24f09a2ff3eec2  build/tlsrx_lane/views/tlsrx_lane_slow.lib
81b7031e1aa9166eca4198d7483f3a2b843903e2b83bebf448573611ff2e9aca  build/tlsrx_lane/views/tlsrx_lane_typical.lib
b1137f4647612f9b2f070fe86456c0adb9a7e63bc485bb7e4967f023101d6ca3  build/tlsrx_lane/views/tlsrx_lane_fast.lib
