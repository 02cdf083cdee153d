000000a2
00000000006c800f2
1fffffffffffffaa8
1000000000000003f
20346033203300339
2033b03320340034b
20330034e034c033f
203400356033f0360
2035003550345036b
2034b0342032f0357
20351033803590357
2034b033a0355031e
2034d035f033b035f
20339032503210342
10000000000000aa8
10000000000000000
2040903cb03e203fd
203e7040903e003fc
203d603e003f503f1
203dc040503fd03f9
203e303ec041403fa
203d903da03de03e2
203ed03f003e20406
2040503dd03f403d1
203eb03f803eb03e3
203f003d703d803e1
15555555555555aa8
10000000000000015
203c303a703c703be
203bc03af03bb03a8
203bd03c103bb03b4
203c203c203c903b9
203b703d203a703ae
2039c03ac03b303b5
203b803ad03b803c5
203ba03ab03ad03ab
203af03b703c203ab
203a703bb03ab03c1
1aaaaaaaaaaaaaaa8
1000000000000002a
20442044304490443
204460431043c0434
20435044f044f044f
2044b04640437044a
2043e043504490442
2043c045e044b0435
20437044d0439045b
20454043c0442043c
20454044c04390435
204410444043a0434
300000adce34d4aee
300000b72e6d0892a
300000dcbe14bcebe
30000072ce6500967
300000cb2e54f0ed2
3000002c8e54f0e19
300000b20e58f4d0b
300000c80e38d8918
300000203e18c095c
30000080ce7918cc4
300000033e10b88a1
3000000cee4ce8a3a
300000339e650093c
300000ce5e10b8efc
300000394e0cb4c9e
300000e53e30d0ce9
30000094de38d8fd2
300000536e9938a38
300001536e7514973
3000004dbe6904b6e
3000014dbe54f0af1
30000036cea144c1c
30000136ce7110b4f
300000db0e14bcd0c
300001db0dfcaccbd
10e716cc08e37aad0
10000000000000027
2034f035603390348
202cf02d702f402e6
202fb02df02cd02cf
2040c040802ce02e1
203fd041f03f5042f
203da041c02fb02fe
202d102cb03bc03c3
202d602da02dc02c6
202f902e802ef02d6
202dc02dc02ea02cc
2031002dc02ea02d6
202d802ee02f202f5
203b6030802e002ee
2031302c202e203c0
2042c033303200324
2043603c303ad0414
203640366045b044a
2038e03830380034e
203c203a903b603ab
203a803ac039f03a1
10e716cc08e37aad0
10000000000000027
2034f035603390348
202cf02d702f402e6
202fb02df02cd02cf
2040c040802ce02e1
203fd041f03f5042f
203da041c02fb02fe
202d102cb03bc03c3
202d602da02dc02c6
202f902e802ef02d6
202dc02dc02ea02cc
2031002dc02ea02d6
202d802ee02f202f5
203b6030802e002ee
2031302c202e203c0
2042c033303200324
2043603c303ad0414
203640366045b044a
2038e03830380034e
203c203a903b603ab
203a803ac039f03a1
10e716cc08e37aad0
10000000000000027
2034f035603390348
202cf02d702f402e6
202fb02df02cd02cf
2040c040802ce02e1
203fd041f03f5042f
203da041c02fb02fe
202d102cb03bc03c3
202d602da02dc02c6
202f902e802ef02d6
202dc02dc02ea02cc
2031002dc02ea02d6
202d802ee02f202f5
203b6030802e002ee
2031302c202e203c0
2042c033303200324
2043603c303ad0414
203640366045b044a
2038e03830380034e
203c203a903b603ab
203a803ac039f03a1
10e716cc08e37aad0
10000000000000027
2034f035603390348
202cf02d702f402e6
202fb02df02cd02cf
2040c040802ce02e1
203fd041f03f5042f
203da041c02fb02fe
202d102cb03bc03c3
202d602da02dc02c6
202f902e802ef02d6
202dc02dc02ea02cc
2031002dc02ea02d6
202d802ee02f202f5
203b6030802e002ee
2031302c202e203c0
2042c033303200324
2043603c303ad0414
203640366045b044a
2038e03830380034e
203c203a903b603ab
203a803ac039f03a1
