000000c0
00000000005e10193
300000235e8928b52
3000008d6e40e0d39
3000018d6e30d0c74
300000359e95347aa
300001359e79146b3
300000d66e7d18e69
300001d66e6904dcb
300000598e7d18875
300001598e50ec7fa
300000660e993c99a
300001660e7510921
300000981e10b8faa
300001981dfcaceda
300000605e89289a3
300001605e8120914
300000816e1cc0bec
300001816e0cb8b2f
30000005be18c0c48
30000105be04b0bd7
30000016ce40dcdbc
30000116ce24c8d3f
3000005b2e9d40f9d
3000015b2e7914f24
3000006cae2cd1019
3000016cae08b0f6a
300000b2ae0cb87b4
300000ca9e28cc852
3000002a4ea144b8a
300000a91e1cc4e0f
300000a47ea144f6b
30000091ce5cf8d96
300000471e0cb89ca
3000001c6e04b0bf5
3000011c6dfcacb77
19346a394265c8abc
10000000000000003
203c903ca03b203ac
2041902d802cc03da
2031302fb0417041e
2035a02fe030202fc
20356034703380345
2044e03e00386039e
20326032503060445
203b203ab03b003b5
2041303a303ba039f
203f7045d0460041a
2041f0409040c040b
203aa03aa0357041c
203bf039f039803a3
203b303c0039203b0
203a503a103bc03d8
3000001d6e6908b0f
3000011d6e4ce8a52
30000075be6908dc3
30000175be48e8d1f
300000d6ee24c8a4d
300001d6ee04b0a0b
3000005bbe18bcec7
3000015bbdfcace0c
3000006ede60fcc54
3000016ede34d4bd1
300000bb7ea94cf80
300000edce1cc47ae
300000b70e44e4d10
300000dc1e10b901e
300000705e44e4968
300000c17e10b8df1
30000005fe811ca1a
30000017de1cc4f93
3000005f4e08b4e60
3000007d1e9938fb8
300000f47e28cc7e5
300000d1ee3cdcbcd
30000047aea94c9f3
3000001e8e50ec925
3000007a2e9d40da4
300000e89e8d2cfe7
162b47d437b974abc
10000000000000007
2038e037703670392
203c6042b038d037b
20307046a03b703b1
2040102fc02fa02f4
20496048404a30489
20433048204610436
2046b047d04660481
202fb0301046f047a
203610365035d03bb
2041c03580378036f
20488047904840420
20477048c04760483
20477048104840479
2047304880486048d
2048c048d04720492
300000fdae58f5036
300001fdae3cdcf3a
300000f6be40dcf4d
300001f6be30d4ef8
300000dafea54ce4e
300001dafe993cd8f
3000006bee08b4f74
3000016bedfcacef6
300000af8e28cc819
300000be3e10b8851
300000f8cead54922
300000e32e710cd93
3000008c8e9938a6f
300000320ea54cfa3
300000c81e18c0ca0
300000206e6d0884b
300001206e6d08795
300000818e1cc0e4f
300001818dfcacd6a
300000061e50f0e5a
300001061e2cd0da7
300000187e34d4d23
300001187e30d4c7c
300000871e4ce879e
300000718e9d40a71
300001718e75149ce
300000c63e54f5013
300001c63e34d4fce
30000018fe0cb8f2e
30000118fdfcace68
1f24d24232fa7fabc
1000000000000001a
204610442044e0472
204620471045a0452
2043c04640451044d
2043e0462046103fb
203120318031402f3
2030b0334030b031d
20342034703120309
2035003450334034a
2033d0345034c0346
204090465038d037f
20404041402f903de
203f6040d04180419
202d502fc02e403ce
2030402d902eb02e1
2031b031002e202ee
3000000dedfcacac2
30000037bea14892a
300000deee0cb88eb
3000007bbe8120964
300000eede54f0b82
300000bb6e9d40c0c
300001bb6e9538bbf
300000edae28cc7f8
300001edae08b47af
300000b68e00aca7e
300001b68dfcac981
300000da1e44e0a12
300001da1e24c894a
300000685e04b0a39
300001685dfcac996
300000a16e2cd0f0f
300001a16e1cc4e11
300000859e38d886b
300001859e28cc7dd
300000165e34d4885
300001165e24c87bd
300000597ea148995
300001597e7d1890b
30000065ee54f0de2
30000165ee50ecd0b
30000097be00acefd
3000005efe5cf8966
3000007bee710cc9e
300000ef9e4ce8cdc
300000be6e20c4932
300001be6dfcac861
300000f9ae08b4ae5
300001f9adfcaca53
1a6fb594a7bb70abc
10000000000000002
2033a0348033e037b
20353035503490334
203cc03c503ae0347
202fd02e902ff0309
203640344034d034d
202ee0305042a034e
20402031802f002fe
2040203e7033d034c
2030d03f903df0407
2036f03660372037c
2035e036903620378
203780367036f0372
2037203730377036c
20362038e0378037c
20382038c03920366
