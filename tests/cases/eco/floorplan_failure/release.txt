FAIL chain 5: does not reach scan_out[5] (1842 flops)
FAIL every scan flop in a chain: 11683 of 13525
168 passed, 2 failed
