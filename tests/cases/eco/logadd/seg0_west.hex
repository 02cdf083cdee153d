00000095
0000000000657009f
300000000e04b0e1b
10000000000000aa8
10000000000000000
2036303700367035f
2035d037c03600371
2036f036703840389
203700369035a0366
2036103500380035f
2035c0385036c0366
20373037003930376
20363036c03550362
2035b034b037a0369
203640371036f0362
300000555ea548cfd
15555555555555aa8
10000000000000015
20339032303250332
203210326032c032b
20320033503300332
20332031803320335
203190335032f0320
20336033303330324
2033f033a03210336
2031d0327033d033f
20332032a032b0329
2032d032603440333
300000aaae7914faf
1aaaaaaaaaaaaaaa8
1000000000000002a
203a103ac03bd03bb
203b803c503b4039a
203d103ca03ba03d8
203b503dc03a203b4
203ba03c303af03bc
203a303ad03b8039d
203b703b803b803c1
203ce03b503b303b3
203c303c603b003b3
203d103a903ac03b5
300000fffe18bcae8
1fffffffffffffaa8
1000000000000003f
202e802e202ae02c9
202c602ca02c502ee
202cf02ac02c002c4
202cd02d002c102c3
202b202d502de02c6
2029f02a902da02d4
202c102c702be02cd
202a802cd02c502a7
202e102ca02da02b7
202c202b402ee02de
15555555555555aa8
10000000000000015
203450330032a0325
20330034b033c0335
2033b03230329033b
2032803360335033c
20339033503300333
20330033b0338032e
2033a0334032d0320
2032c0339032d032d
2033103330334033d
20340031d03380337
1aaaaaaaaaaaaaaa8
1000000000000002a
203a003d503b803b3
203a803b503a703ce
203a603c203c703c0
2039803c903be03c3
203b203b703bc03ba
203b303c603a503b6
203ba03c003c803c0
203bd039d03d303b7
203b003b003c003ae
203b303cd03ab03bb
1fffffffffffffaa8
1000000000000003f
202d402cd02d502be
202c802c702cf02c3
202c302c502c502d4
202d002c302c802af
202da02dd02ac02b9
202be02ab02b502d3
202c602e302bf02db
202c402af02e502ce
202ce02c602ea02dd
202cb02be02bd02d9
10000000000000aa8
10000000000000000
2034b037703830374
203560369036e035d
2036f036703790365
20370036c035b035b
20361035203940392
2036f036d036c032e
20366035e035e0382
203750346036b0386
203760361036e0358
2035c036103700367
1aaaaaaaaaaaaaaa8
1000000000000002a
203c603bb03bf03c0
203be03c903b603a7
203c203ad03c103bf
203ad03bd03c203b4
203c503b403c003c3
203c003c003b403b7
203b603b003b803ac
203b603c603ac03be
203c403a903b803a4
203c103cc03c303b6
1fffffffffffffaa8
1000000000000003f
202b202da02b102db
202c702cc02dd02a5
202af02cc02c202cb
202cc02be02d902ce
202cc02e202d302c3
202bf02e602d302b6
202ad02c902fb02c4
202b902d702c502db
202bb02e302c702be
202d302cf02c902c9
10000000000000aa8
10000000000000000
20364038f03650367
2034a0389036e0376
2037a033e0384036e
203680381036e0387
20354034d03520358
20371035f036a0357
2036e036b03990372
20369037703730351
20358036f036b0359
2036c0356037c0379
15555555555555aa8
10000000000000015
203370331032d0337
20336031d03310329
2033603330322032b
20333032903320330
203340339033d0332
2032c033e03370347
2032b032b033f032e
20332034a032b0328
20338032e03360336
2032f03320330032b
