000000c6
0000000000673fdf2
300000e6de0cb8f42
300001e6ddfcacefd
3000009b6e8d2cc05
3000019b6e8928b42
3000006d9e7514d81
3000016d9e6904d00
300000b66e2cccc38
300001b66e20c4bb7
300000d98e8120977
300001d98e58f48b7
300000662e81207b8
300001662e6500707
30000098be04b0b41
30000198bdfcaca9f
30000062ee69089cf
30000162ee44e4957
3000008b8ea950c2a
3000002e3e5cf8b58
300000b8ce40e0fff
300000e33e04b0925
3000008cce04b0d6d
300000333e2cd0fd2
300000ccde2cccce4
300000334e48e4e2f
300000cd1e38d8ffd
300000345e8520f90
300000d17e4cecc76
30000045fe60fc79e
30000017ee00ace89
1bd47332e2679babc
1000000000000000d
20107010a00ed0101
20051006f006a0050
2ff93ff60ffd8ffd3
20027ff71ff6bff6d
20030003800480027
2006e0068006c0062
2ffc3015201260042
2ffdbffc7ffa7ffd4
2009e00bb0088ffa8
2013100b2007e0091
20132011000f60130
20120011c01180126
2012100b700ab00d9
2ff6f006d011a0133
200e600d300f1ff83
300000db1e7914b02
300001db1e6500aab
3000006c6e14bc795
3000016c6dfcac72d
300000b1be7d18c2d
300001b1be6904be1
300000c6ce34d4b64
300001c6ce30d0af0
3000001b0e4cecd5e
3000011b0e48e8c76
3000006c3e7515007
3000016c3e5cf8f61
300000b0fe6d0cbfd
300000c3de5cf8dde
3000000f7e993ce20
3000003dfe2cd0f35
300000f7ee9d3c7a6
300000dfbe6d08f09
3000007ede20c4aee
300000fb6e9d40a89
300001fb6e6d0ca03
300000ed8e04b0a0c
300001ed8dfcac93a
300000b61e58f8dbf
300001b61e5cf8ce1
300000d85ea54cc40
300001d85ea144bd7
300000616e8928b2a
300001616e60fca66
30000085ae0cb4949
30000185ae08b4899
30000016be1cc4b30
30000116bdfcacaac
3000005ade38d889f
3000015ade1cc483f
17a527bdf0e4e7abc
10000000000000018
20061ff890032002f
2003a007400750074
2009800bf00ad00a5
201380119010f011c
200c800c70060004f
2ff7a00c000c300d2
2001f00f8ff92ff69
2ffdf000c0014000a
200bf00aefff70005
20040ffe1004300c1
2ffa4ffb2ffc10035
2ffb7ffbaff95ffdb
2ff88ffb1ffb4ffbe
2ffc0ffadffa8ffb2
2ffc0ffabffabffbd
3000003abe54f4c15
300000eaee14bc7b5
300000ab8e28ccb99
300000ae1e44e493b
300000b85e14bcd47
300000e15e5cf8cb5
300000856e9d40d6a
300001856e9130c9c
300000158e8524f27
300001158e6500e6a
300000561e710cfbf
300001561e60fcee3
300000587e30d4ae4
300001587e24c8a18
30000061ce18c07f6
30000161ce00ac757
300000872e24c8f50
3000001c8e811ca33
300000722e0cb4c66
300000c8ae10b8883
300000228ea144936
3000008a1e34d480e
300000286e4ced014
300001286e4cecf1d
300000a19ead54c21
300001a19ea950b8b
300000865e3cdc7f4
300001865e14bc777
300000194e7d1cd75
300001194e60fccf9
1164a234952eacabc
10000000000000009
20066ff930068006e
20037004900330035
20048004000650041
20058004200570031
2ffdaffc0ffd1ffd7
200f1008b00b3ffe6
20116011601260123
2001a00280040011b
2000cff9f0021001a
2ff7bff88ffbf0003
2006c005901440135
200a3ff81006b0073
200b800b300b800ac
2009400ba00a900ac
200ab00a0009b00a1
300000e1be14bcd9b
300001e1be08b4d59
30000086fe4ce8de1
30000186fe30d0d77
3000001bfe44e4872
3000011bfe34d47d9
3000006ffe9d3c8c1
3000016ffe7110816
300000bfde28ccc9b
300000ff7e40dc97d
300000fdee58f47a6
300000f79e38d8da3
300000de5e18c0b6c
300000796e04b0ca4
300001796e00acc2d
300000e59e10b8877
300001e59e0cb8809
300000967e40dce97
300001967e18c0da9
30000059ee08b491a
30000159edfcac8c8
30000067ae38d88f4
30000167ae14bc825
3000009e9e30d4caa
3000007a6e38d8c8c
3000017a6e28c8c09
300000e99e0cb47a2
300001e99e08b46de
300000a64e58f8cff
300001a64e48e8cb3
300000990e44e4a12
300001990e3cdc93e
300000642e2cccf3d
300001642e10bcef1
300000909e7914f3c
16066b65b7fe4babc
10000000000000001
200a000ab00ca00c6
200b800ba00ad00a1
2ffbeffa5ffb600b5
2ffbfffcbffb3ffa4
20078006dffb9ffad
2ff91ffd6ffd9007b
20087004b00b600b3
200ad007600840077
20099007a006f0091
2ff92ffccffdc00dc
2ffbeffb4ffaaffc1
20082006d008c0085
2009200870086ff61
2009a009b009f0084
2fff1ffee008e0084
