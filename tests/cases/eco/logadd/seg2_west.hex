00000061
00000000005c1fdc2
15555555555555aa8
10000000000000015
20017000c000f0024
2000d000300020016
2001c002200120010
20014001a0014001a
20021001900030025
2002400130006001d
20028001b00190017
20021001200170013
20020001d00200016
2001300110012001d
1aaaaaaaaaaaaaaa8
1000000000000002a
2008000970098009a
20096009900a30098
200a300a3008f008b
2009500940090009e
2008e009e00a00081
20093009200960086
200a3009f00910099
2008b009c0097008a
2008f00a80097008f
200930088008c0092
1fffffffffffffaa8
1000000000000003f
2ffd6ffafffd6ffbd
2ffaeffaaffbeffc0
2ffc1ffa8ffc0ffb4
2ffc4ffb4ffadffd0
2ffc1ff98ffbeffbf
2ff9cffbfffc3ffb4
2ffbeffb0ffc7ffb4
2ffb8ffc2ffc3ffad
2ffa4ffafffc7ffc4
2ffb6ffc4ffa8ffbc
10000000000000aa8
10000000000000000
20037004f00610041
20048005700480038
20052004f004c0041
20035004300460059
2003d003e004c0030
2003d004700480042
2005c00590069003e
2005700480064007b
2003e00450056006b
20052005900480041
300000ba7e28cd03b
300000e9cea94cad5
300000a73e30d0872
3000009cfea144c31
30000073de58f4e91
300000cf5e48e8864
3000003d6e10b8c53
3000013d6e08b4bf8
300000f59e00ac811
300001f59dfcac726
300000d64e20c898e
300001d64e14bc89f
300000590e5cf8b26
300001590e40e0aa2
300000640dfcac7d5
300001640dfcac6f0
300000903e14bcdb8
30000040fe14bd004
30000003fe18c0da0
3000000fee50f0d82
3000003f8e44e4e51
300000fe2e811cc6e
300000f8ae38d8853
300000e2ae28ccad0
3000008a8e6500d5d
3000002a2e14bce08
18a8bf0197cdaead0
10000000000000019
2ff96ffb1ffb200c4
2fff9ffebffebff54
2005a00610058ffef
2ff3dfffefff2ff42
2ff8eff30ff4aff26
2003dff2affc5ff75
2003f003300c000a9
2003100190020003f
2002d0053004d0038
20024003100310038
20047002200460033
20034002500350050
2fffb005600420047
2002fffcf0026ffab
20040006d00500032
2003a004d0056004c
2005b005000440041
200280042005a004b
2003f006700480032
20047004b003a0038
