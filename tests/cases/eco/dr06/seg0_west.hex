000000bc
000000000063200e2
300000ae8e2cd0f5e
300000ba3e24c9009
300000e8fe7d1ce9f
300000a3cdfcacfcf
3000008f2e8928f7b
3000003cbe7510c2f
300000f2de60fce4d
300000cb4e14bc7b9
3000002d0e40dc7a0
300000b42e08b4e93
300000d0ae852501a
300000429e2ccce55
3000000a5e54f0b37
300000294e953887f
300000a53e6908e80
30000094ee20c47cd
300000538ea54ca80
3000004e3e14bca97
30000038ee8524b28
300000e3ae7514bbd
3000008eae50f0e71
1ab2c5a078f2baad0
10000000000000019
20467046704650466
20461046804640463
20467046304650468
20465046504670468
20467046804630469
2046c04620463046b
20465046104660469
2046404610462046a
20464046204630462
20463046704620460
204670468046c0463
2046a046504640465
20461046204610462
20463046504620468
2046d04680461046b
20466046804670463
20464046004630465
20461046704620465
20464046a04620461
2046704630469046a
300000379e9d409a2
300000de6e913085d
300001de6e8d2c7a5
30000079be9938c52
30000179be7110bd5
300000e6fe40e0b90
300001e6fe38d8a97
3000009bce89249e3
3000019bce710c98f
3000006f0e44e4c05
3000016f0e28ccb08
300000bc0e8d2caab
300000f02ea144e0a
300000c0be6500da8
30000002fe8d2c86c
3000000bde38d87c4
3000002f5e5cfcbe5
300000bd6e6505005
300001bd6e3cdcf36
300000f5ae54f0d01
300001f5ae2cccc2d
300000d6be7914cb9
300001d6be54f4bf9
3000005acdfcacc12
3000015acdfcacb4c
3000006b2e38d8be1
3000016b2e34d4b0e
300000acbe9534e3e
300000b2fe9534de7
300000cbee710ccc7
3000002f8e65007ab
12f8e97e03e6dcad0
10000000000000030
20205020802070208
2020b020702010209
20204020802050206
20202020802000204
20206020502060201
20203020602090208
2020802000207020a
2020202020202020a
20207020902060208
2020a020a020701fd
20204020902040207
20205020801ff020b
2020a020802060208
2020b020a02080205
20207020802050209
2020602070207020a
20204020902080201
20204020a020b0208
2020902090202020a
202030209020a0208
3000008d3e2cd0b28
30000034de7d18e4f
300000d35e9d40c76
3000004d4e6d0885f
300000350e30d4a29
300000d41e6500f09
300000506e9938816
300001506e852477f
30000041be34d4f9c
30000141be14bcf0b
30000006fe20c47e4
30000106fe08b4793
3000001bfe44e4872
3000011bfe34d47d9
3000006fde5cf8c7b
3000016fde40e0bb8
300000bf7e54f0d94
300000fdce2cd0d45
300000f70e58f4a17
300000dc0e28cc941
300000700e4ce8896
300000c01e38d898d
300000004e50ec90b
300000012e6d0ccd6
30000004ae08b4c16
300000128e34d8aba
1284037f905c72ad0
10000000000000017
2044304470447044a
20444044504440447
20442044904420444
20444044504420449
204460451044a0442
20444044f04430446
204440447044f0443
20446044304420455
2044504430442044c
20443044204450453
2044c044804460442
20444044804420445
20446044804470443
20449044b0445044d
2044a0443044b044a
2044404460447044d
20444044a04470443
204460446044b0442
2044804520443044c
20446044b044e0442
300000f1edfcac788
300000c7be40e0bed
3000001efe00b0bf0
3000007bee710cc9e
300000efbe10b8e09
300000bece7510bf2
300000fb1e58f8f80
300000ec7ea144f46
300000b1de38d8879
300000c75e50ecf8f
3000001d7e6504bd3
30000075de3cd8936
300000d77e7914e6e
3000005dfe54f0f1e
30000077de34d4918
300000df5e6500ae8
3000007d7e2cd09c6
300000f5ce993c9a9
300000d72e65007ce
3000005cbe7914fff
30000072dea548e91
178d7dd74efb4fad0
10000000000000025
201df01e701e101e1
201e601e401e401e6
201e701de01e701e9
201de01e801e801e7
201e501e601e901e7
201e801e801e101e8
201e101e501e301e2
201e401e901e501e7
201e501e301e201e2
201df01e601e601e7
201e301e501e101e7
201e501e601e801e4
201e501e801e501e3
201e401e001e601e8
201da01e801e201e6
201e101e501e201dd
201e401e801dd01e5
201e401e301e201e4
201e401e401d901e3
201e201e101e501e6
