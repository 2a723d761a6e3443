FAIL chain 5: does not reach scan_out[5] (1897 flops)
FAIL macro keep-outs: 3 cells inside, such as ['eco_113244_']
FAIL every scan flop in a chain: 11793 of 13641
167 passed, 3 failed
