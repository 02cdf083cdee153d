0000009f
000000000065401b5
3000006f5e8d2cfa2
3000016f5e7510ea3
300000bd6e6505005
300001bd6e3cdcf36
300000f5be993cf67
300001f5be8d2ceac
300000d6ce08b4e75
300001d6cdfcace2a
3000005b1e38d8c07
3000015b1e2cd0b13
3000006c6e14bc795
3000016c6dfcac72d
300000b19e20c4ff9
300001b19e1cc4f0d
300000c64e5cf87c2
300001c64e54f0762
300000192e58f8b45
300001192e48e4af8
30000064ae00ac847
30000164adfcac77b
300000929e14bca44
3000004a6e8524ce9
3000014a6e710cca4
30000029ae38d8853
30000129ae20c47f9
300000a69ea548d66
300001a69e8928d1c
3000009a6e14bcf4e
3000019a6dfcace79
300000698e38d8f9d
300001698e34d4ea2
164c9a6864e5f9828
10000000000000000
204a804bd04d3049c
20494049e04a004a9
204ae033c03f104bb
2033a033a04b304ba
20443041f03c70338
20432043f042b043e
204af047f045f0331
2049c04a1049704a1
2049c04ab04830482
204a40494049a049c
3000006dbe7510e6d
3000016dbe60fcda8
300000b6ce7918c54
300001b6ce6500b88
300000db2e710caf7
300001db2e50f0a5d
3000006cae2cd1019
3000016cae08b0f6a
300000b29e8d30a5a
300000ca4e08b4f28
300000293e5cf8e74
300000a4ce60fcc7f
300000930e50ecc44
3000004c1e14bcf3d
300000306e710cdfb
300001306e4cecd39
300000c1be60fcdef
300001c1be40e0da9
30000006ce08b49e8
30000106cdfcac8fd
3000001b0e4cecd5e
3000011b0e48e8c76
3000006c3e7515007
3000016c3e5cf8f61
300000b0ee9d3ca8f
19aec390c68e79828
10000000000000026
2040903fe0405046a
203be040103f203fc
203cd03d903ce03bd
2048404b804b903c2
20430043104a204aa
204a80420041a0428
204730455046904b7
204cc042f0360047e
203c703cb03ca03ce
203c903be03c603c9
300000059e6500fb1
300001059e5cfcf6d
300000166e38d8d62
300001166e30d0d15
30000059be54f47f7
30000159be34d4766
30000066ce6500e89
30000166ce50f0e05
3000009b2e08b4f70
3000019b2e08b4ebe
3000006c9e18bcbd4
3000016c9e00acb25
300000b25e9938bdc
300000c95e58f49cb
300000256e5cf889a
300001256e40e07c3
30000095aea144be7
30000195ae8524b5f
300000569e04b0ac7
300001569dfcaca63
3000005a4e6904986
3000015a4e44e08bf
300000692e18c094b
300001692e14bc89e
300000a49ea54cec6
300000926e28ccf70
300001926e20c4e93
30000049ae00acf68
30000149adfcace8c
1676986958e650828
10000000000000024
2033a045c043b04a2
2033c032a03260325
204a204ab046c0467
2041403fe03f604a3
203a303a803a0041c
2036c03bf03e70402
204ab03650368038f
204b10498048a0498
2047e0493049b049a
2048e04a804a70489
3000007e8e34d49aa
300000fa1e2ccc953
300000e85e38d8c77
300000a17e7d18bee
30000085de14bcac5
300000175e38d8bc0
3000005d6e0cb8ef6
3000015d6dfcace76
300000759e5cf9034
300001759e34d4f41
300000d66e7d18e69
300001d66e6904dcb
30000066de00b0fad
30000166ddfcacf08
3000009b5e993ce2f
3000019b5e6d08d3d
3000006d6e28cc8a0
3000016d6e18c07d7
300000b59e20c4fae
300001b59e1cc4f49
300000d67e993c9e5
300001d67e710c988
30000059ce24c8833
30000159cdfcac787
3000015d6dfcacd96
1594d9799752bd828
1000000000000001e
2037d03b0037c03a7
203d50442038c0398
203f2040503f603cd
204510488040d0405
2047504ba04c204ca
203190332033c0474
204b00330032d0345
2044b045804a8049a
2046204540450045d
20356034e044c044d
