0000005c
00000000005c700a6
3000002dfe08b47e3
300000b7cea950f0e
300000df2e9130b65
3000007c8e710c914
300000f20e9d40881
300000c83e18bcb7c
30000020de38d8811
300000837e38d8bbb
3000000dedfcacac2
300000378e6500e8b
300000de3e7510d2b
30000078ee00acd4f
300000e38e30d4d01
3000008e1e95348cb
300000385e8d2cbed
300000e16e40e0c00
300001e16e40e0b3b
165652cb708f78828
1000000000000001a
20369036802160220
202a202a102b402b8
2020f0238024b0248
2029f021802140230
2034c0345034b02a3
2034a0339034f0342
2031a03000315030b
202de024102eb02f4
202d402d302c102d5
202cd02e502d502d2
3000007c8e710ca94
300000f20e9d40a01
300000c83e18bccfc
3000000dce30d48e9
165652cb708f78828
1000000000000001a
20369036802160220
202a202a102b402b8
2020f0238024b0248
2029f021802140230
2034c0345034b02a3
2034a0339034f0342
2031a03000315030b
202de024102eb02f4
202d402d302c102d5
202cd02e502d502d2
300000fd5e7d19019
300000f54e710caba
300000d50e60fd01d
300000543e10b8a5f
30000050de20c4cd3
300000434e38d8f55
3000000d0e7d1c896
300000343e54f49d2
300000d0ee54f4c15
30000043be00b08c0
3000000eee10b8cea
3000003b8e30d0a11
300000ee0e7510bc0
300000b80e00b0de4
300000e02e10b8936
30000080be04b0b0d
300000fd5e7d18ef9
300000343e54f48b2
30000080be04b09ed
1bc780bb07057f828
10000000000000018
20358036a03640369
20291029802930357
2023f023602e20301
202cf02eb02dd022b
202f002fa02fd023e
202c402760281027f
2027602450258032a
20285025a026f026a
20273027002910261
20271025e026c026d
3000007c8e710c914
300000f20e9d40881
300000c83e18bcb7c
165652cb708f78828
1000000000000001a
20369036802160220
202a202a102b402b8
2020f0238024b0248
2029f021802140230
2034c0345034b02a3
2034a0339034f0342
2031a03000315030b
202de024102eb02f4
202d402d302c102d5
202cd02e502d502d2
