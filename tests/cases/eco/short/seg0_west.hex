00000146
00000000006e0021d
300000d40e24c8a47
300000500e48e4c01
300000400e7914958
300000000e04b0e1b
300000002e7510a89
30000000be811cf97
30000002de811c7d1
3000000b7e14bc83a
3000002dfe08b47e3
300000b7cea950f0e
300000df1e00ac96a
3000007c6e60fc8e6
3000017c6e5cf8874
300000f1be14bcf85
300001f1be10b8f0e
300000c6fe8120c5b
300001c6fe8120b74
3000001bfe44e4872
3000011bfe34d47d9
1fe4f780000017ad0
10000000000000012
204bb04b504a00438
2041804aa04ab049c
20420041604200429
204170427041b0423
20426042804210426
205180528054b041b
20521054d05090511
20539052c0529052f
20529052105290516
20529052105290532
2052e052905290519
2051b0526053b0522
2046005240518054c
20577046504830469
203d803c8057f0570
203c703db03eb03e6
20415055f03e603a8
2040a040403ff03f9
2042c0415040d03ec
204bb04a7040703f8
30000082ce6904d35
10b1ee02056382081
10000000000000037
200000000000004f5
3000004b4ea54897f
3000002d2e6d08fd3
1c61e49269e1e1102
1000000000000000f
2000000000581042a
3000000dbe00b0b15
3000010dbdfcacaad
30000036ee5cf8ff4
30000136ee34d4f9f
300000dbae8928d56
300001dbae8928ce4
1dafe64ccfae70183
10000000000000018
20000050f058b046e
1bcf87f7d65379400
1000000000000000c
30000034fe28ccaa1
300000d3de1cc4a9c
3000004f7e40e0976
3000003dce30d0dbd
300000f73e00b0ae1
300000dcce0cb8d6d
300000733e50f0d9c
300000ccce20c4f0f
300000331ea94cdc3
300000cc7ea950dab
30000031ee44e4f14
300000c7ae08b4b77
3000001eae58f4adf
3000007a9e14bca45
300000ea6e1cc490c
300001ea6e10bc861
300000a99e7511014
300001a99e50f0fbb
300000a66e18bca67
300001a66e0cb8a17
16599ab4ccdf1c8d0
1000000000000001f
20457047904590470
2047c045a04750468
2042b0432041a0478
2046b04630466051d
2047f0485046c0464
2047b047a04910450
2047e0465046e0465
204f404fe0486046f
205030516051604ce
20557058205130516
2051a051c05130528
2050f051605280509
20466050c05120503
2048f04890485048e
2048004710474046e
20437045c0442044e
2046c0465043f0461
205a2059e059d0400
2045d047105880580
20449045d04550469
300000796e04b0ca4
300001796e00acc2d
300000e5be00b0e20
300001e5bdfcacd76
30000096ce7510faa
30000196ce58f4ed9
3000005b0e7919032
3000015b0e6d0cf4c
3000006c2e2cd0f25
3000016c2e2cd0ea1
300000b0aea144982
300000c2be0cb4d5d
1264a4d3e8396d384
1000000000000002b
2058d0579052204c1
300000cebe14bcb75
3000003ade20c8f09
300000eb5e54f4ed0
300000ad6ea1487f0
300001ad6e8520795
300000b58e2ccce6a
300001b58e08b4da0
300000d60ea54ceb7
300001d60e8928dec
300000580e8524fb3
300001580e7d18ef7
300000603e9534b4b
300001603e8120a73
1d66d8d3025eb3405
10000000000000036
2056e0568056404bc
200000000000003d2
30000010ee993cc97
30000043be00b08c0
3000000eee10b8cea
3000003bae95389ee
300000ee9e6d08d1d
300000ba6e6904aad
300001ba6e58f49c7
300000e9be14bcc54
300001e9be08b4be8
300000a6fe40dca07
300001a6fe18c0939
3000009bfe38d902d
3000019bfe2cccfe3
3000006ffe9d3c8c1
3000016ffe7110816
300000bffe44e0950
300000fffe18bcae8
1219bfffe6bb04707
1000000000000002a
204ef043d04fc04d7
20000044404b0044f
1ba5fa0c9fc664021
10000000000000026
2040503bd051603f8
205710481052503c0
2048b04b905870406
2057503dd059103ca
2059704dd04890590
203ed03c80550042a
204b1048e04f30564
205660558055e04ba
20000000000000422
3000008c8e9938a6f
300000323e08b4e24
300000c8fe30d4a87
30000023ee38d8fba
3000008f8e4ce8a70
3000003e2e10b8852
300000f8ae38d8853
300000e28e710cc0a
3000008a1e34d480e
300000286e4ced014
300001286e4cecf1d
300000a19ead54c21
300001a19ea950b8b
300000864e28cca9e
300001864e00ac9d7
300000193e2cd0d5b
300001193e04b0c97
30000064fe2cccf66
30000164fe18bce82
30000093de8d30f58
3000004f4e34d4b80
3000003d0e40e0843
300000f40e6904ae1
300000d01e8120f50
300000405e18c0ed0
300000014e6500d46
11407c64a2f232f64
10000000000000033
2051a045c0465045c
2046b057a045a0533
20449045a04580458
203f303d803d80459
203db03ea03c803ed
203d804c104a203f6
203c803d303dd03b6
205810595059e0588
205b3058f0595058e
204ba04cc04b80592
20467047904b604cd
20558056c05120508
2056a056b057f055c
20572055f0569055e
204b405680567056d
204950493049a0490
2046403ea03e103ee
205330551056a0571
204ef04ee04fa0502
204fc04fd04f90504
300000d9ee04b0bcb
300001d9edfcacb21
30000067be7918ccc
30000167be710cc58
3000009ede2ccc945
3000007b6e50ecf6f
3000017b6e40e0eb8
300000ed8e04b0a0c
300001ed8dfcac93a
300000b63e3cdc82b
300001b63e24c87c0
300000d8de34d4f2e
300001d8de2cd0ea3
300000634ead50bb1
300001634ea950b6b
3000008d3e2cd0b28
30000034ce5cf8ee5
300000d32e24c8b05
3000004cbe38d8a52
30000032ee30d0b01
300000cb8e5cfce05
3000002e3e5cf8b58
300000b8ee5cf8ee6
300000e3ae7514bbd
112acb8c727b678a1
10000000000000018
204e204e404c20495
203e504547fff04e3
2055805520562057d
2056f047d049d0493
204a1048604900464
204ab049904a58000
204a2049b049f049d
204970493049a0497
2000000000000049b
0000000000000ffd8
300000c69e65007d3
300001c69e40e0781
3000001a6e28ccfb4
3000011a6e00b0f11
30000069ae28ccaea
30000169ae00b0a76
300000a68e7d1cf62
300001a68e7d1ce96
3000009a0e0cb8aa6
3000019a0dfcaca59
300000683e18bcb25
300001683e0cb8ab2
300000a0de30d1018
300000837e38d8bbb
3000000dedfcacac2
300000378e6500e8b
300000de1e993ca44
300000785e58f5006
300000e15e5cf8cb5
300000857e34d4d60
30000015fe1cc07e4
30000057de85247f8
3000005f7e30d0a39
3000007dfe1cc0bbf
300000f7ce5cf8a65
300000df2e9130b65
3000007c8e710c914
123df54b70a693a87
1000000000000003a
20053002e005b0018
2000000380057002e
300000217e00ac823
17d78a775f5d48085
10000000000000004
2001b001b001a0018
2000000000000001e
300000e4ae0cb8cb4
30000092ae710cb75
3000004abe44e0b3b
3000002ade60fced6
300000ab7e48e8fec
300000adde08b4ec2
300000b77e7d18b16
300000ddde7d18e51
300000776e6504930
300001776e58f4852
300000ddbe44e47d2
300001ddbe44e4760
30000076fe24c8c91
30000176fdfcacbbe
300000dbfe6d08f14
300001dbfe40dcece
100ffff9ddea1b8d0
10000000000000010
200350033003b0041
2002f003300340034
2003400310033002d
2004e0050004c0030
2004c0052004e004f
2005a005800580050
20049004a0047004d
20019001700490049
2005400500042003c
20052004f0052004f
20020001f001f004f
20022002100220021
200230020001e0024
20021002000200021
20032002e00310025
2002d002f0030002d
20032002c00300033
20032002f00320030
2002a0030002f0033
2002d002d002b0031
