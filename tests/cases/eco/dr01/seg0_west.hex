000000c4
0000000000503ff3e
30000077ae20c4f55
300000deae50f0f6b
3000007a9e14bca45
300000ea4e8924df8
300000a91e1cc4e0f
300000a46e04b0fd4
300001a46dfcacf24
300000918e0cb4995
300001918e08b493d
300000463e50eca37
300001463e3cdc957
30000018ce8d2c8c0
30000118ce852083e
300000633e04b0f8b
300001633dfcaceb7
3000008cfe2cccbf1
30000033ce28ccb1c
300000cf0dfcaca97
3000003c2e00acbd2
300000f08e9130a5c
300000c22e18c0ac6
30000008ae6904924
30000022be14bcb6d
3000008aee24c8b8b
3000002b9e993cdb8
300000ae7e85209c0
1dba20f3246addad0
10000000000000004
201bc01bb01c001c6
201b701c401aa01bf
200b901a501a601b2
200af00c400c800b6
200d100cb00bb00b9
200c500db00e300d2
200d800ea00c800ea
2009b009d009600d6
2009800a2008e009f
200e400e200e9011a
200e700f100d600db
20121010800e100e2
20124012401160121
200dd00db01150121
200e100d600db00dc
200e100d900cf00ea
200e700eb00df00eb
200f300e700e100fa
200a400ab00af00e9
201170102010f011e
3000000cadfcacde2
300000328e54f08c9
300000ca0e60fcee5
300000280e28cc7bc
300000a03e14bcdf7
30000080ce7918cc4
300000033e10b88a1
3000000cfe38d8ef9
30000033ee8524c31
300000cf8e14bc906
3000003e3e89289bd
300000f8dea9507ac
300000e35e28cc9be
3000008d7e710ca76
30000035ee7d18db8
300000d7ae2ccc959
3000005ebe1cc0b34
3000007aee9538ced
300000eb8e30d4e0a
300000ae3e30d4cd2
300000b8fe7110d28
1f2eb5cbcc0a30ad0
10000000000000024
2013f014701320140
20142013601400137
200a1014501390145
2009a008d0094009d
2008c008f009600b2
2019c018f019c01a4
2018a01a101a10187
201250122011c0123
2011f0123012c011e
200cb00c600af00c2
200c100c600d000bb
200ea00e100ee00e3
200de00df00e700e2
20159016500e800ee
201640155016f0156
20166016101710160
200ad00ae00b800ad
200af00c700bd00b7
2010600eb010600aa
20148013f0146014c
300000d08e44e4983
300000423e20c482e
30000008fe00acf44
30000023ce1cc4cd1
3000008f3e14bce4a
3000003cde30d0dd8
300000f36e4cec7b7
300001f36e34d474e
300000cd8e38d9039
300001cd8e10b8f76
300000361e28cceaa
300001361e28ccddc
300000d87e0cb8aaa
300001d87dfcac9bd
30000061de7d1cafa
30000161de6d08a97
300000877e4cecfde
3000001dfe14bc8c6
30000077ee3cdcd92
300000dfae08b4dab
3000007e8e34d49aa
300000fa0e8120d73
300000e81e30d4c41
300000a04e8d30f4f
300000813e3cdcedf
30000004ce2cccfd3
1310af749cf207ad0
1000000000000000b
20173015801640170
2016e017101750175
20078007a007e0079
200720074006c0072
201c501c801b7006c
201c401b101d101c9
2016f019101c401c1
20197018e0188018e
2018e018f018c018c
2009e00ae00a100ef
200a6009c0097009f
2015901620159008d
20159016901710175
201750159014e0142
2015d01640164015a
200d400cd00bb0168
200b400c100b600ba
200be00bd00bc00b3
201640160014d00b3
20132012b01230127
300000739e48e8b83
300000ce5e10b8efc
300000396e81208b7
300001396e7d18861
300000e59e10b8877
300001e59e0cb8809
300000965e5cf8cbd
300001965e3cdcc79
300000596e9130b4b
300001596e6500afa
30000065be38d8920
30000165be34d48c1
30000096ce7510faa
30000196ce58f4ed9
3000005b0e7919032
3000015b0e6d0cf4c
3000006c0e9938c09
3000016c0e710cb0c
300000b00e48e896f
300000c01e38d898d
300000007e8928ff3
30000001de54f0787
300000076e44e0f9a
300001076e40dcf0e
3000001d8e3cdcc4b
3000011d8e24c8b8c
300000763e24c88c3
300001763e1cc0841
300000d8ce28cc7c9
300001d8ce18bc70e
300000631e24c8ace
300001631e24c8a15
3000008c4e04b088a
300000313e3cdcc61
1c4c9d00e596cdad0
10000000000000009
200fd0100010a010b
200fd0105010400ff
200b4009f00ab0100
200ae00ab00ac00ae
200a6009f00a600a5
201bf01b701ae01b2
201cb01c901c301c2
201c001cf01c701cc
201b801c701c501c5
201c101b001c500c2
201bd01bd01c101b8
2008600700074006c
20069007700750062
201b301b401af01b9
201c101ba01ad01ab
2012d01b201b301a6
2012801310131011c
2012201210122012d
200a600ac0099012a
20075007d0092007a
