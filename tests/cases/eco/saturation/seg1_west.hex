00000008
00000000005ee022a
30000000078100c80
10000000000000a8e
10000000000000000
2047f04f20482047b
2047b047b0488047b
204f2047b047b047b
200000000047b047b
