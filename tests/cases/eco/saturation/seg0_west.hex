0000013e
00000000006230150
3000006f5e8d2cfa2
3000016f5e7510ea3
300000bd4e54f0dc5
300000f52e1cc4927
300000d48ead54fe8
300000522e811ce9f
300000488e20c4eee
300000220e6501019
300000881e18c0933
300000206e6d0884b
300001206e6d08795
300000818e1cc0e4f
300001818dfcacd6a
300000060e04b083b
300001060dfcac7b0
300000180e34d4e21
300001180e10bcd68
300000601e9d408dd
300001601e852485e
300000805ea148bed
300000015dfcacccc
300000057e08b47e3
30000015ce30d0db8
300000571e9d40f9c
3000005c5e18c0ca8
300000717e50ecdc0
135354090885f9a28
10000000000000039
203e1040c04180441
20440046602fe031e
2031602da044c040b
202db02f4031c02f3
202e6029a03d70415
202ef02d002fa0301
202f3039302f702f8
204530453046b03dd
203db03f203c403cc
203eb03e403e403ea
30000085ae0cb4949
30000185ae08b4899
30000016ae2cd0b75
30000116ae24c8ae1
3000005a8e8120a70
3000015a8e6500a0b
3000006a1e6d09011
3000016a1e4ce8f97
300000a86e14bccc8
300001a86e04b0c13
300000a1be3cdcec6
300001a1be14bce1d
30000086fe4ce8de1
30000186fe30d0d77
3000001bce04b0f59
3000011bce00ace6b
3000006f1e48e87e5
3000016f1e34d479f
300000bc5e7d1cd36
300000f16e00acf7c
300001f16dfcacf0d
300000c5ae38d8aee
300001c5ae24c89ff
300000168e6d08ae6
300001168e58f89fd
3000005a0e48e4d88
3000015a0e44e4caa
300000680e4cec8a8
300001680e48e87c9
300000a00e18c0dc9
300000801e7510f5a
300000005e8928c62
300000055e44e0e65
11540294f92a52a14
10000000000000006
2042703560344030b
202d10429041303c9
20369032e044103ce
203b4044a02fb03ea
204140421040b0403
30000056fdfcace67
30000156fdfcacda2
3000005bde8928979
3000015bde7510909
3000006f4e04b0e46
3000016f4dfcacdcd
300000bd1e8d2cb48
300000f47e28cc7e5
300000d1ce28ccc51
300000472e5cf8fdf
3000001cbe3cdc935
30000072dea548e91
300000cb5e8924f65
3000002d6e4cecc6c
3000012d6e40e0bfc
300000b5ae993c78b
300001b5ae8d2c740
300000d6be7914cb9
300001d6be54f4bf9
3000005afe9d40fab
3000015afe8120f66
3000006bce24c88cd
3000016bce18c0869
300000af1e9d40ed7
300000bc4e04b0853
300000f12e04b0c18
300000c48e7918ce9
300000120e04b0788
14213e978d1f95a50
1000000000000001c
203e2040a04080455
203eb02e603a4040d
2035603c2039f03b9
20470044503ca03cf
2030a0454045a0455
20427041204300326
2042f043d041c0407
20450044004460441
203c803bc044d046e
203ba03b503d103de
202c302b502ae03ab
2042f03cc03be02c6
2031502f7043b0451
20306031b02f802e9
203c403b7038402fd
203af03db039c03d2
203de03c803b603e0
2040003cb03ad03e8
202d202c1038d03d1
2024102cd02b702bf
300000e51e3cdca9d
300000946dfcacda8
300001946dfcaccb1
300000518e4ce886a
300001518e34d480c
300000462e10b8974
300001462dfcac87d
300000188e28ccf1c
300001188dfcacecb
300000623e2ccc8d8
300001623e00ac855
30000088ce2cd088a
300000230e34d4c76
3000008c3e8924810
30000030fea54cb55
300000c3de5cf8dde
3000000f7e993ce20
3000003dfe2cd0f35
1d965f7c32245b6d0
1000000000000000b
204130448034e0333
203e203f503ef03ee
203430300033e02e0
2043c0449031b0378
2043504630482041b
2031002f903410307
202f9030f02fa02c2
202e403ae03e002f7
202cc02ea02e602cb
202ea02c902f702bc
204060366038e0389
203ff040c03f003e4
20410040404160419
2041f041b0412040b
20448045104370445
20441043304340404
2044c043d0436045c
204370441044f0477
2043d040d04760445
2044c04260460044c
3000005d5e7d18dd9
300000756dfcac78c
300001756dfcac70a
300000d5ae54f0ece
300001d5ae2ccce63
30000056be08b4902
30000156bdfcac86e
3000005aee7d18c6b
3000015aee58f8b94
3000006b9e48e4ad5
3000016b9e24c8a68
300000ae4e8520c17
300000b91e7510974
300000e46e8120a63
300001e46e60fc96e
300000919e75108b6
300001919e710c7f3
300000465e8120d00
300001465e6500c2d
300000196e40e0d09
300001196e20c4c28
1b5f1a591ba575628
10000000000000026
2042d040b04010401
2041a041d045303df
20376037e03b50352
2031d0314032603ac
202fb02f102d90324
203c003cc03030319
203c503d703d503d6
203ac03a903cf039d
203a303bf03e903c7
203f003c403db03c4
300000225e75149ae
300000894e14bcc09
300000250e6500f63
300000940e3cd9037
300000502dfcacbf6
300000408e2cd0e7b
300000022e28ccb9f
300000088ead5498b
300000223e04b0bbb
30000088ee5cf8bce
300000239e0cb4abc
3000008e4e08b0f4b
300000391e48e4923
300000e44e04b0a96
300000910e3cdcaa7
300000442ea548b57
300000108e54f0b98
300000421ea54c8e3
300000084e24c8863
300000210e30d1004
300000840e811ce83
1012046c880588ad0
10000000000000033
2039b03a5034a031c
203840367039f0398
20439046e042c0462
204070387038d039b
20421041403f003f3
20337032b02fc0315
203d1030c0334031f
2038903bf03d40381
2039d0388035d03a9
2038b038903810387
20412033103470390
20306043c04640422
2036f03570372034e
20393036d036a0358
202e102db03130302
202d802e0032402f4
202c2030a02fd02e5
2046a04c302ea02ec
2043404180416043b
2043b042204380408
300000710e6500bed
300000c41e8d2c929
300000104ea950e6f
300000412e10b8d98
30000004be60fc988
30000012de7d18b9d
3000004b5e24c8ecf
3000002d4e38d8827
300000b50ead55023
300000d40e24c8a47
300000501e30d0c4e
300000407e7510eb5
30000001fdfcacc2c
30000007de7510db1
3000001f7e14bc841
3000007deea144d86
300000f7be6500fd4
300000defea144ab1
3000007bee710cc9e
300000ef8e5cf8d00
1cbedf405e104da50
10000000000000017
20305039f03880389
203ec030a030a030d
204190405040a0414
20332033003260348
203ae038b0365033c
203890397037f038b
202f202b003a60388
203a302e102c102da
2042103e503af0389
2038f0424042e0421
203e90380039f03b7
203e603f303ef03f8
202ca02e102a403fe
203ef03fb03c003d8
203c903c803fd03f2
203b603770445047c
203c703af03b40389
203f0039a040503e8
203c303c203b503d4
203bd03c903c103c4
300000c98e6500e3f
300001c98e5cf8db9
300000263e6904aad
300001263e58f4a45
30000098de18c0886
30000198ddfcac832
300000637e20c4b59
300001637e18c0b04
3000008dfe60fccf2
30000037ee3cdc934
300000dfbe6d08f09
3000007ede20c4aee
300000fb4e9d3c883
300000ed2e40e08d0
300000b4ae20c4e09
300000d2bead54b0f
3000004aee44e4873
3000002b9e993cdb8
300000b92e89287ee
300000e48e38d8c86
300000921e38d8ff2
300000485e40e08d1
300000214e58f4e14
300000850e3cdcbf1
10521ba1ef7263a94
10000000000000020
203f20363034a044f
202e00414032002ef
20408036904140327
20443039c02d403c1
2039d037d03dc030b
