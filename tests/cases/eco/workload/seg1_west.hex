00000301
3000006c5e5cf9037
3000016c5e34d4fcf
300000b16e6d08c86
300001b16e50f0bf9
300000c5be18c0f36
300001c5be08b4e5c
30000016de10b894f
30000116de0cb48c6
3000005b6e6d08bc3
3000015b6e58f4b46
3000006dbe7510e6d
3000016dbe60fcda8
300000b6ce7918c54
300001b6ce6500b88
300000db2e710caf7
300001db2e50f0a5d
3000006c9e18bcbd4
3000016c9e00acb25
300000b25e9938bdc
300000c94e2cd093e
300000253e5cfcf4a
30000094ee20c47cd
300000539e34d4e7f
3000004e7e10b8da9
30000039ee6904c1f
300000e79e40e0cc1
3000009e7e2cd0ff5
30000079fe811cd40
300000e7de6904a4a
3000009f4e6500bc4
3000004afe28ccd2d
3000002bde00acc70
300000af7e9d3c99e
300000bdce5cfc902
300000f73e00b0ae1
300000dcfe3cdccc3
30000073fe28ccbaa
300000cffea148e79
3000003ffe28ccec7
300000fffe18bcae8
300000ffee40e0c80
300000ffae00acb61
300000feadfcace11
300000faae40e0dda
300000eaae5cfcdb6
300000aaae7914faf
300000aa9e18c0cb9
300000aa6e48e8f61
300001aa6e38d8eed
300000a99e7511014
300001a99e50f0fbb
300000a66e18bca67
300001a66e0cb8a17
30000000be811cf97
30000002ce4ce8c98
3000000b3e58f4977
3000002cde48e884a
300000b36e58f4ea9
300001b36e2cd0df2
300000cd9e20c4fbe
300001cd9e0cb8eef
300000367e8d28d66
300001367e7914cbb
300000d9de8524cab
300001d9de5cf8c0b
300000674e58f4d99
300001674e3cdcd23
3000009d1e0cb8e1c
300000746e9134c70
300001746e7110bdc
300000d1ae30d0faf
300001d1ae24c8f65
30000046be0cb8ed3
30000146bdfcace1a
3000001acead54c39
3000011acea144b69
3000006b0e1cc4b35
3000016b0e0cb8a46
300000ac2e20c4dfe
300000b0be4ce8b03
300000c2ce14bce14
3000000b1e9534e26
3000002c6e993ca70
3000012c6e95349a3
300000b1ae6904a1a
300001b1ae54f49a3
300000720e34d4d4d
300000c80e38d8918
300000200e811c825
300000800ea144e7a
300000000e04b0e1b
300000003e6d089d6
30000000ce44e0b91
300000032e8120897
3000000c9e18c0d3f
300000326e44e480e
300001326e28cc7cc
300000c98e6500e3f
300001c98e5cf8db9
300000260dfcacb6f
300001260dfcacaf9
300000980e08b4a85
300001980dfcaca37
300000600e58f4e97
300001600e3cdcdee
300000002e7510a89
30000000ae4cecb1a
30000002be48e4ada
30000088de24c8b97
300000236e8120e3f
300001236e7914d43
3000008d9e20c496d
3000018d9e18bc895
300000365e3cdcb89
300001365e1cc4aa5
300000d97e95348af
300001d97e710c810
30000065ee54f0de2
30000165ee50ecd0b
30000097ae9938a5c
3000005eae2cccb34
3000007aae40e0a7e
300000ea9e34d4c3b
300000aa7e1cc4e72
300000a9de89289b7
300000a77e1cc4f6b
3000009dee20c4c7b
300000778e34d4d2a
300000de1e993ca44
300000784e18c0994
300000e12e4ce8c0e
30000084be2cd0cb1
30000012de7d18b9d
3000004b6e14bc9fc
3000014b6dfcac930
300000c30ea548e3d
3000000c0e30d47b0
300000300e8d2ccfe
300000c00ea144ec4
300000001e1cc0ab8
300000005e8928c62
300000015dfcacccc
300000056e993c7ae
300001056e7110762
300000158e8524f27
300001158e6500e6a
300000561e710cfbf
300001561e60fcee3
300000586e18bcc46
300001586dfcacbee
30000061be5cf8906
30000161be3cd8887
30000086ce00aca24
30000186cdfcac9db
3000001b2e14bccb3
3000011b2dfcacc0e
3000006c8e08b4e6e
3000016c8dfcacddc
300000b21e50ec7bf
300000c86e9d40d64
300001c86e9134cb1
300000219e04b0b39
300001219dfcaca9f
300000864e28cca9e
300001864e00ac9d7
300000427e48e4c26
30000009de8120ef3
300000274e2cd0798
3000009d0e6908aa0
300000740e20c4ef9
300000d03e10bcb36
30000040ce08b4c77
3000000cbe7d18cd4
30000032de0cb88f5
300000cb4e14bc7b9
3000002d0e40dc7a0
300000b42e08b4e93
300000d08e44e4983
300000420e91309c1
300000082e811cf91
30000020ae710c85f
300000829e6904f08
3000000a5e54f0b37
300000297e04b0d42
300000a5fea950929
300000755e60fc9df
300000d55e2ccc913
300000555ea548cfd
300000557e20c4cd0
30000055de20c4c46
300000577dfcac7e6
3000005dde38d8b29
300000776e6504930
300001776e58f4852
300000dd9e44e4b3e
300001dd9e34d4ab4
300000766e48e9009
300001766e30d0f1c
300000d98e8120977
300001d98e58f48b7
300000661e10b89a0
300001661dfcac93a
300000986e50ec786
300001986e20c472a
300000618e38d893f
300001618e10b88e1
300000861e3cdcfb4
300001861e1cc4ec5
300000186e811cf2c
300001186e54f0ea4
30000061ae34d4e20
30000161ae30d4d79
300000868e9d4085e
300001868e993c7fd
3000001a3e7915028
3000011a3e5cfcf96
30000068de14bcca1
30000168ddfcacbbd
300000a36e28cca61
300001a36dfcac998
300000cd8e38d9039
300001cd8e10b8f76
300000361e28cceaa
300001361e28ccddc
300000d84e1cc49a5
300001d84dfcac932
300000613e9d3cb7d
300001613e6d08af9
30000084de1cc0927
300000137e34d8f8d
3000004dfe18c084e
30000037ce9d40ac0
300000df1e00ac96a
3000007c7e8120967
300000f1fe8524ae2
300000c7dea1449e2
3000001f6e50f0b1b
3000011f6e40dca35
3000007d9ea54ced7
3000017d9e8120ddb
300000f66ea148875
300001f66e8d2c7c3
300000d9be20c4897
300001d9bdfcac81d
30000066de00b0fad
30000166ddfcacf08
3000009b5e993ce2f
3000019b5e6d08d3d
3000006d7e00b0a7a
3000016d7dfcac9d8
300000b5ee7510bbd
300000d79e40e07b7
3000003bae95389ee
300000eeae34d4826
300000baae60fce4f
300000aa8e54f0a7d
300000aa0e85209de
300000a80e04b0b8e
300000a00e18c0dc9
30000000ee44e4928
30000003adfcacb4c
3000000ebe00b0f14
3000003ade20c8f09
300000eb4e7d18e16
300000ad1e0cb49ab
300000b47e58f498f
300000645e08b49f8
300001645dfcac938
300000914e5cf8b7d
300000451e28c895e
300000147e20c4e1c
30000051ce6500e49
300000471e0cb89ca
3000001c6e04b0bf5
3000011c6dfcacb77
30000071be18c0a1c
30000171bdfcac972
300000c6ee6500ecc
300001c6ee58f4e34
3000001b9e14bce78
3000011b9dfcacd88
3000006e5e08b496f
3000016e5dfcac916
300000b95e38d8817
300000e55e50ecd2b
300000957ea144d9d
30000055fe6500caf
30000057fe28cc81e
3000005fce20c5031
3000007f1e95388b6
300000fc6e30d0fa9
300001fc6e10b8f62
300000f18e24c8c6d
300001f18e20c4c1d
300000c62e04b0e6d
300001c62e00b0d83
300000180e34d4e21
300001180e10bcd68
300000039e8120e81
3000000e5e9d40d04
300000395e34d4ca4
300000955e5cfcbff
300000556ea54ceb1
300001556e9534e5f
300000558e8928efe
300001558e6904ead
300000563e60fcc07
300001563e5cfcb2e
30000058de4ce8e6c
30000158de2ccce02
300000c97e8120af9
30000025ce7d18cb6
300000972e24c88ac
3000005c8e0cb4900
300000721e14bcb31
300000c85e6904f94
300000216e28cca8a
300001216e0cb49f0
300000858e4ce8a8c
300001858e3cdc9c8
300000161e34d4f0c
300001161e04b0ebf
300000584e8120935
300001584e7914857
30000084ee7514f15
300000139e50f0fd9
30000039de24c8c8c
300000e75e4cecbd1
3000009d6e3cd88d4
3000019d6e18c0871
300000759e5cf9034
300001759e34d4f41
300000d64e20c898e
300001d64e14bc89f
300000593e28cce3f
300001593e28ccd72
30000064fe2cccf66
30000164fe18bce82
3000008f8e4ce8a70
3000003e2e10b8852
300000f8be00b0dc1
300000e2cead54f60
3000008b0e14bce4d
3000002c2e9d4098f
300000b08e993cf79
300000c20e44e4c55
300000080e6500be3
300000009e48e8827
300000026e14bcf78
300001026dfcacf1b
30000009be28cccbb
30000109bdfcacc08
30000026fe28ccaf1
30000126fe08b4a25
3000009bfe38d902d
3000019bfe2cccfe3
3000006ffe9d3c8c1
3000016ffe7110816
300000bffe44e0950
300000a6de48e8cd8
300001a6de34d4bec
3000009b7e710c8d1
3000019b7e54f0824
3000006dce48e8c66
3000016dce38d8b8a
300000b70e44e4d10
300000dc2e44e5018
30000070ae38d8f53
300000c29e5cf8997
300000296e0cb8bca
300001296dfcacb1c
300000a59e44e0a2a
300001a59e30d4992
300000966e14bcbae
300001966e14bcb63
30000059ae40e0b77
30000159ae30d0b34
300000668e38d8ab9
300001668e24c8a67
3000009a2e9938f21
3000019a2e6d08e5b
30000068ae8928c3b
30000168ae6904bf7
300000a29e24c883e
3000008a6e8928e3c
3000018a6e6d08d75
300000298ea144f27
300001298e7d1ce66
300000a61e48e8dc7
300001a61e24c8d17
300000985e48e4b9f
300001985e28ccaf6
300000614e20c4d67
300001614e00accc3
300000855e50f0fd3
300000155e24c8a58
30000055ae40dcc47
30000155ae34d4be1
30000056ae28ccad9
30000156adfcaca58
3000005aae54f0e40
3000015aae34d4d52
3000006aae1cc0d0e
3000016aae08b4c8d
300000aa1ead54eb4
300000a87e4cecbd6
300000a1dea94c8e3
300000874e34d4dad
3000001d0ea950df0
300000741e710cebd
300000d06e9534ed0
300001d06e6500df6
300000419e40e0e32
300001419e1cc4db4
300000067e54f4f78
300001067e40e0e7f
00000000005bbff56
11f6db1639e539ad0
1000000000000002f
2023b02330238023d
20238022502260247
202130211018a0228
2010400fe011f0113
20148013d01e300ef
20177017c014e015e
20104018801780195
2020b020c01f901f7
20175016f01d90090
201890195019801be
201c602270193019a
20179015b010501ac
20177017001730158
2017d01860167017d
201660168017e0161
20170015c01730161
20175018801730173
2016e0178017d0170
2016601830174016a
2015d018701710181
199aaabffcdfa1ad0
10000000000000034
2018701b101b101aa
2010f011e01950178
2010f0106010d011b
200f1010800fe010f
200f600f000ec00ea
20131014e014900ee
2019401630169013c
201e4015201620164
2014a016f01dc01e2
20154015c0156014e
20172016901860192
201bf01df01c60159
2024101d601d201c2
20198019b02310223
2019e019a01a80186
201af0197019d0190
202080227018a01a6
202460223020d022b
2014d0232023c0242
2014401140144010a
1a4e0e91d9ce00ad0
10000000000000018
201b5020b02230224
200ae00fd00f30121
201e400c900d200e5
201d201be01bb0204
201c601c301a501aa
201f901f901fd01db
201cb01c901d401e0
2021d022901a401d7
2020901da02180232
201d401da01540182
201d101e301bc01e0
2013a014801e401e6
2013901d101e801d8
20129014401470129
2013a013d01360136
2011001140131013d
20138010c0110011b
2011a013a01290117
2013f0133012f0121
2013201220112012f
1e800098c0008dad0
10000000000000013
201b901c101af01be
2010600f401a001bb
201e600c400a700be
201f301f801f401e3
2010c01de01e401ba
200ea0157012b011a
200c800e100e500ee
2018f01bf00ee00d9
201e001dc01d701d4
201e60141012c014d
2020301e901fb01fa
201eb01f401f701fd
2016a01df01e901e0
2014e0166014b0151
20149015b01580147
2014f0138014d0142
201630138015d0153
201470151014e014d
201570163014e0149
201480136013d014f
19e12ddaad6722ad0
10000000000000006
2010c01090175017a
2015b017401740153
200e200fb00e6015a
2012401ec00e700e9
2014b017401600156
20203013d012e0124
201f3020701de01eb
201df01dd01d101e4
200fd011701fc01f0
2010f011201180106
201a3018b020e0215
201a201b301760181
201ae019e01840187
20192018f018e01a1
2012a013101bc01b1
20108011300fa010b
2011800e301010100
20140010000f80118
20182018100ef0108
201a101a30172017a
119239254000c3ad0
10000000000000015
200af00b901dc01d9
200a400ba009a00b8
201a401bb01ac00a4
201b401a901aa0198
201e001ef01b501aa
201f5020e01ff01db
2013a01e301c301f4
2017c013701480165
201be0186018a0185
2021b023600b401a4
2022a02120231022a
2019f023002110223
200f20191019f0195
200fe012b012a0110
20137012901110121
20129013801370114
201bb00d400990185
201ca01c801cd01b4
2013d0136012001bd
2013e0141014d0135
1f5a081e301d81ad0
10000000000000009
20191017c01750180
2018b017801900180
200ac01fb01fa021e
2016e013d013600ae
2016901420151014f
2017a0184016f0156
2019601a200ce0192
200a200c700960101
201e900a200a700bd
2013201060108010e
2012500ff00eb011c
2021101100115010e
2021c0226022c0207
200de00cb00cf00d3
20200020502150206
2015e022901f7020b
2013c014e01600141
201d20148015c016c
200f300f101050107
200f900f200ed00f4
19ca492677555dad0
1000000000000002e
201b801170123010e
2018a0187018801ae
2015f01890184018a
200ca00c900a00192
201060158015e015a
200ee0103010200ea
2016b015a015d010d
2013d016001680143
2024802270226014a
20225021502360246
200a600a5011100fc
2009600c100ad00b1
200fc0100010700a9
20102010200f90118
2020a024300fc0115
2020d021801fb0214
20210021402120226
201dd01e202080216
200ca01d701ca01d7
200ec00da00ca00ee
16d799f4f71273ad0
10000000000000003
201fb0247024f0236
2012001f001f401f5
200e9015d010f00ec
2013d00f1021a01e8
2010f00ef013b014e
2010000fa010b00ff
20149010701020103
2013c011f01120144
20165015c016d011a
201f8020c01fd01fa
200ea00e600dc0208
200ff00f100d800d3
200f400cd010700e5
2021500df00d800c7
20224021602160210
20163011c0115012f
2009300a800c30177
200b900d300a700a1
200bf00b800c500c4
200b200bf00b200a9
1d1eb000aaaaecad0
10000000000000007
200c100c00113012d
201df01db01e800d1
201df01dc01e901e7
201eb01f201f501f6
201de01f001dc01e3
201d101e501dc01e8
201c101df01b301d9
2022e01f4022b01c6
2022b0238022e0218
2021f022202270217
201140119011c021b
201cd01c401c501c0
201eb01f001bf01db
2012201d501cd01ec
2014400eb011500e8
20163018101700170
2021901fd01f3021d
201f4020701ee020d
201da01fa01fc01fe
200fc011500f6010f
1893f55b934519ad0
10000000000000001
2016201590158011e
201fc01cc01f40114
201f601ee01d001ea
201ea01f901dc01de
201e301ea01e801f2
201810193011601ea
2010d013f012d0170
201eb01e001f20129
201ba00b600bc00ca
201c701cc01c201bf
201d001ab01b701b5
200d800d301960191
2023b02590225024a
20196021302350231
2020601d501f70175
201ea01f801e501d3
201f101fb01eb01f7
201c901fb020301ff
201fa01ef01bb01da
201fe01f701ea01dd
1725555b000024ad0
10000000000000036
201e901d801d801d7
201d701ce01d401ed
201f701e301f201c9
201fd01ec01dc01cf
201f20205020c01f9
201eb01ea01e701fd
201e601f401f001fb
201ec01bb01d801ec
201db01f301f7020f
201ea01f101e501e8
20116011b012301cf
201180122011b0123
2010100f101080113
201e4020b01d001dd
201b801be019e01ab
201a601b101b901b5
201760176018e01a3
2019a018a016e0186
201a501bf01a30199
201e801fb020001ff
1f1976c4948d63ad0
10000000000000039
2018f01ac0190014b
20105019401a401a2
200f600d400f600f4
200ec00d700df00bc
2012000f300dc00d7
2021101610145015b
2013501310131022d
2012c012101220130
20211020802210206
202030206016f020d
20221022b01fd01fd
202250247022f023a
201e701ef01e00220
2017b017701950182
201800175016a0175
20106010902280250
201f101dc010800f8
2022501da01dd01dd
20216020b0232021e
2021801ef022a0216
1ffe600020e2f2ad0
10000000000000013
20146012101380137
201e200e300db00a9
20220020b02100201
20217021202110221
2022e022a0215021b
20214021602210214
201f101ae01d901e5
201d201fb020101f2
2011e0113010e0101
2017a017f02290103
200b600ce01660173
201f400b100cd00d1
201ec01e201f701ee
200c600b901230130
2022b0226023e00e1
201ab0199019d0220
2015701a101b601aa
2014f015901400159
20247013401440145
200ec00de0253023f
1149a29968379aad0
10000000000000038
20197019e0181019d
2019e01b701a101a0
201ae01bf01a801a0
2019401b101b101b1
201b801aa01b3018d
2020d0216024801bd
20165011e021401e4
2012001470179015f
20177015a01810196
2015d015f01650168
2014001440135013b
2013a0145013b014a
2013e012c01460150
200c301f8020e020c
201ce0212020400ce
201680165016c0169
201be01da01cf016e
201a401c001ce01de
201c201ba01ac01ad
201ae01bf01a501d5
1d9074aaa55552ad0
10000000000000013
20248021a0242021e
20233023402430229
20227023b02370220
2022a0235023c022b
2019d01b201400223
2019d01a901a801a7
2019b01b801a9019e
201f401f001ae01a8
2017a019d01ed0200
201d101c401ed0184
201a401ba01cf01e1
2021d0221021a01ab
201370123013a0138
2017a016701f20131
201d001e501bd01b7
201d301d601cf01a5
201eb020401d301dc
2021b01d201e90202
20247020f0213022b
202210225021a0208
