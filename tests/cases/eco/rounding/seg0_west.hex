00000018
00000000005da00ff
300000000e04b0e1b
10000000000000ad0
10000000000000000
2038a0393038a0384
203870391037d038e
2036d039603930379
20382039e037d0388
20386038903860396
2038b038d03950383
2039a038b0398039d
2038c039803b1037f
203a50387038f03ad
203aa0384038703ab
203960396038e038f
203a303aa03a0038b
20399038d03990380
203a203a3039303a1
203940395039903c1
203970387039703b3
2038903a5039d0391
2038903ac0393038f
20394038503930380
20385039c03720394
