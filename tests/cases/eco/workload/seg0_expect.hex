00000500
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f40000
88d40000
88b40000
88940000
88740000
88540000
88340000
88140000
87f40000
87d40000
87b40000
87940000
87740000
87540000
87340000
87140000
86f40000
86d40000
86b40000
86940000
86740000
86540000
86340000
86140000
85f40000
85d40000
85b30000
85920000
85720000
85510000
85300000
85100000
84f00000
84d00000
84b00000
84900000
846fffff
844f0000
842effe2
840c0000
83eb0000
83cb0000
83ab0000
838b0000
836a0000
8349ffff
8329ffe4
8308fff9
82e8fffb
82c80000
82a7fffb
8287fffd
82670000
82470000
82250000
82030000
81e30000
81c30000
81a30000
81830000
81620000
81420000
81210000
81000000
80e00000
80c00000
80a00000
80800000
80600000
80400000
80200000
80000000
89f40000
89d40000
89b40000
89940000
89740000
89530000
89330000
89130000
88f30000
88d2ffee
88b20000
88920000
88720000
88520000
88310000
88110000
87f10000
87d10000
87b10000
87910000
87710000
87510000
87310000
87110000
86f10000
86d10000
86b0ffff
868fffd4
866fffff
864e0000
862effeb
860effd4
85edffe2
85ccffd4
85acffff
858b0000
856b0000
854bffff
852afff9
850a0000
84e90000
84c90000
84a90000
84890000
84690000
84490000
8428fffd
8407ffef
83e70000
83c60000
83a60000
83860000
8365ffff
8344ffff
8324ffff
83040000
82e40000
82c40000
82a40000
82830000
82630000
82430000
82230000
82030000
81e30000
81c2ffda
81a2ffe6
8182ffff
81620000
81420000
81220000
81020000
80e20000
80c20000
80a10000
80810000
8061ffff
8040fff6
8020ffff
80000000
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f40000
88d40000
88b40000
88940000
88740000
88540000
88340000
88140000
87f40000
87d40000
87b3ffe2
8793fffc
8773ffff
87530000
87330000
87130000
86f30000
86d30000
86b30000
86930000
86730000
8652ffff
8632ffdd
8611ffff
85f00000
85d00000
85af0000
858f0000
856f0000
854f0000
852f0000
850f0000
84ef0000
84cf0000
84ae0000
848d0000
846c0000
844c0000
842bffec
840b0000
83eb0000
83cb0000
83aa0000
83890000
83690000
83490000
83290000
83090000
82e90000
82c90000
82a90000
8289fff3
8268fff3
82480000
8227fffe
8207ffe2
81e60000
81c60000
81a60000
8185fff5
81640000
81430000
81230000
81030000
80e30000
80c20000
80a20000
80820000
80610000
80400000
80200000
80000000
89f40000
89d4ffff
89b4fffc
8994ffef
8974ffe2
8954ffd9
8934ffd7
8914ffd6
88f3ffd4
88d3ffd8
88b3ffdb
8893ffde
8873ffe1
8853ffe2
8833ffe4
8813ffe5
87f3ffe6
87d3ffe6
87b3ffe9
8793ffec
8773fff1
8753fff8
8733fffa
8713fffb
86f3fffd
86d3ffff
86b3ffff
86930000
8673ffff
86510000
8630ffd7
8610ffe8
85efffe7
85cfffea
85aeffd3
858effee
856efff8
854efffa
852efffd
850effff
84ee0000
84cd0000
84adffff
848cffff
846b0000
844b0000
842bfffe
840bfff0
83e90000
83c90000
83a80000
83880000
83680000
83480000
83280000
83080000
82e80000
82c70000
82a60000
82860000
82660000
82450000
8225ffdd
8204fff3
81e3ffdf
81c3fff5
81a3fffb
8183fffd
81630000
81420000
81220000
81020000
80e10000
80c10000
80a00000
80800000
80600000
80400000
80200000
80000000
89f20000
89d2fffe
89b1fffe
89910000
89710000
89510000
89300000
89100000
88f00000
88d00000
88b00000
88900000
88700000
88500000
88300000
88100000
87f00000
87d00000
87b00000
87900000
876ffff9
874f0000
872e0000
870efff9
86edfffb
86cd0000
86ad0000
868d0000
866d0000
864d0000
862d0000
860d0000
85ed0000
85cd0000
85ad0000
858d0000
856d0000
854d0000
852c0000
850c0000
84eb0000
84cb0000
84ab0000
848b0000
846b0000
844b0000
842a0000
840a0000
83ea0000
83ca0000
83aa0000
838a0000
836a0000
834a0000
832a0000
830a0000
82ea0000
82c80000
82a80000
82880000
8267ffe5
82470000
82270000
82070000
81e60000
81c50000
81a40000
81840000
81640000
81440000
81240000
81030000
80e30000
80c30000
80a30000
80830000
80620000
80420000
80200000
80000000
89f40000
89d40000
89b40000
89940000
8974ffff
8954fffb
8933ffdf
89120000
88f20000
88d20000
88b20000
88920000
88720000
88510000
88310000
880f0000
87ee0000
87ce0000
87ae0000
878e0000
876e0000
874e0000
872e0000
870e0000
86ee0000
86ce0000
86ae0000
868efff3
866d0000
864c0000
862c0000
860c0000
85ec0000
85cb0000
85ab0000
858b0000
856b0000
854b0000
852b0000
850b0000
84ebfffe
84cbfffc
84a90000
84880000
84680000
8447ffee
8427fffc
8407ffff
83e70000
83c60000
83a60000
83860000
83660000
83450000
8325fff3
8305ffe5
82e5ffd7
82c4ffd7
82a4ffe6
8284fff1
8264fffa
8243ffff
82220000
82020000
81e20000
81c20000
81a20000
81820000
81620000
81420000
81220000
81010000
80e10000
80c10000
80a10000
80810000
80610000
80410000
80200000
80000000
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f30000
88d20000
88b20000
88920000
88720000
88520000
88320000
88120000
87f20000
87d10000
87b10000
87910000
87710000
87510000
87310000
87110000
86f00000
86d00000
86b00000
86900000
866f0000
864f0000
862f0000
860f0000
85ef0000
85ce0000
85aefffa
858effed
856effde
854dfffb
852d0000
850d0000
84ed0000
84cd0000
84ad0000
848d0000
846c0000
844b0000
842bfff5
840bffe3
83eaffda
83cafff3
83aa0000
83890000
83680000
83480000
83270000
83060000
82e60000
82c6fffe
82a5ffef
82850000
82650000
82450000
82250000
82050000
81e50000
81c3fff6
81a30000
81820000
81620000
81410000
81210000
81010000
80e00000
80c00000
80a00000
80800000
80600000
80400000
80200000
80000000
89f10000
89d10000
89b10000
89910000
89710000
89500000
89300000
89100000
88f00000
88d00000
88afffff
888f0000
886f0000
884f0000
882f0000
880f0000
87ef0000
87cf0000
87af0000
878ffffd
876ffff8
874e0000
872d0000
870d0000
86ed0000
86cd0000
86ad0000
868d0000
866d0000
864d0000
862d0000
860c0000
85ec0000
85cc0000
85ac0000
858c0000
856c0000
854c0000
852bffff
850affff
84e90000
84c90000
84a90000
84890000
84690000
84490000
84290000
84080000
83e80000
83c80000
83a80000
83880000
83680000
83480000
83280000
83070000
82e70000
82c70000
82a70000
82870000
82670000
82460000
82260000
82060000
81e50000
81c50000
81a50000
81840000
81640000
81440000
81240000
8104ffff
80e4fffd
80c4fff8
80a4ffd5
8083ffe5
80620000
8041fff1
80200000
80000000
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f40000
88d40000
88b40000
88940000
88740000
88540000
88340000
88130000
87f3fffd
87d20000
87b20000
87920000
87700000
87500000
87300000
87100000
86f00000
86cf0000
86af0000
868f0000
866f0000
864f0000
862f0000
860f0000
85ef0000
85cffffe
85afffe9
858fffda
856effd6
854effea
852e0000
850d0000
84ed0000
84cd0000
84ad0000
848d0000
846c0000
844c0000
842c0000
840b0000
83eb0000
83cb0000
83ab0000
838a0000
836a0000
83490000
8329fffe
8309fffb
82e9fff7
82c9ffef
82a9ffe6
8289ffd5
8268ffea
82480000
82270000
82070000
81e70000
81c60000
81a50000
81850000
81640000
81430000
81220000
81020000
80e20000
80c10000
80a10000
80810000
80610000
80400000
80200000
80000000
89f4fffd
89d4ffe5
89b3ffe6
89930000
89720000
8951fffd
8931fffb
8911fff5
88f1ffee
88d1ffe6
88b1ffdb
8890ffd8
8870ffe5
8850ffee
8830fff7
88100000
87ef0000
87cf0000
87af0000
878f0000
876f0000
874e0000
872e0000
870e0000
86ed0000
86cc0000
86ac0000
868bffe5
866bfff9
864bfffc
862a0000
860a0000
85ea0000
85ca0000
85aa0000
858a0000
85680000
8548fffd
8527fff4
85060000
84e6fff3
84c6ffe4
84a6ffd4
8485ffd5
8465ffd9
8445ffd9
8425ffd4
8404ffd4
83e4ffe4
83c4fff3
83a40000
83830000
83630000
83430000
83230000
8303fff4
82e3ffe8
82c2fffb
82a2fffe
82820000
82620000
82420000
82220000
82020000
81e20000
81c20000
81a20000
81820000
81620000
81420000
81220000
81020000
80e20000
80c20000
80a20000
80810000
80610000
80410000
80200000
80000000
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f40000
88d40000
88b40000
88940000
88740000
88540000
88340000
88140000
87f40000
87d40000
87b40000
87940000
87740000
87540000
87340000
87130000
86f30000
86d20000
86b2ffdb
8690ffe7
8670fffb
86500000
86300000
86100000
85ef0000
85cf0000
85ae0000
858e0000
856d0000
854cffd9
852cffda
850cffda
84ecffda
84ccffdb
84acffe0
848cffed
846c0000
844b0000
842b0000
840bfffc
83e90000
83c9fffa
83a8ffff
83870000
83670000
83470000
83270000
83060000
82e60000
82c60000
82a50000
82840000
82640000
8244ffff
8224ffff
8204fffe
81e4fffd
81c4fffa
81a4fff5
8184fff1
8164ffec
8144ffe2
8123ffdc
8103ffe4
80e3ffef
80c3fffd
80a30000
80820000
80610000
80410000
80210000
80000000
89f4fffc
89d2ffe9
89b2ffe3
8991ffff
8970ffff
894fffd4
892fffe3
890effd7
88eefffa
88cdffff
88ad0000
888d0000
886d0000
884d0000
882dfffc
880cfffe
87ecfffc
87ccfffc
87acfffb
878cfffb
876cfff9
874cfff5
872bfff8
870a0000
86e90000
86c90000
86a90000
86890000
86680000
86480000
8628ffe3
8607fffa
85e70000
85c70000
85a70000
85870000
85670000
85470000
85270000
85060000
84e6ffec
84c6ffd7
84a5ffd2
8485ffd2
8465ffcd
8444ffc7
8424ffd0
8404ffd3
83e4ffce
83c3ffdf
83a3ffef
8382ffd4
8362ffe9
8342fff4
8322fff3
8302ffed
82e2ffea
82c2ffe2
82a1ffd6
8281ffed
8261fff5
8241fffe
82210000
82010000
81e1fffd
81c1ffe4
81a0fff6
8180fffd
8160fffd
8140fffe
8120fffe
81000000
80e00000
80c00000
80a00000
80800000
80600000
80400000
80200000
80000000
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f40000
88d30000
88b30000
88930000
88730000
88530000
88320000
88120000
87f20000
87d20000
87b10000
87910000
876f0000
874f0000
872f0000
870f0000
86effffe
86cffff8
86aefffe
868e0000
866d0000
864d0000
862d0000
860c0000
85ec0000
85cc0000
85ac0000
858c0000
856c0000
854cffff
852b0000
850b0000
84eb0000
84cb0000
84aa0000
84880000
84680000
84480000
84280000
84080000
83e70000
83c7ffed
83a7ffdd
8386ffd9
8366ffe7
8346fff4
83260000
83050000
82e50000
82c40000
82a40000
82840000
8263fffb
8243ffed
8222ffe8
8202fff6
81e2fffa
81c2fffd
81a2ffff
81820000
81620000
81420000
81220000
81020000
80e20000
80c10000
80a10000
80810000
80610000
80410000
80210000
80000000
89f4ffe3
89d30000
89b20000
89920000
89720000
89510000
89310000
89110000
88f10000
88d10000
88b10000
88910000
88710000
88500000
88300000
88100000
87f00000
87d00000
87b00000
878f0000
876f0000
874f0000
872f0000
870e0000
86ee0000
86ce0000
86ad0000
868d0000
866cfffe
864bffec
862affdb
860afff6
85ea0000
85c90000
85a90000
85890000
85690000
85490000
85280000
8508fffd
84e8ffe9
84c7ffff
84a60000
84850000
84650000
84450000
84250000
84050000
83e40000
83c40000
83a40000
83840000
83640000
83440000
83240000
83040000
82e3ffff
82c30000
82a30000
82830000
82630000
82430000
82230000
82030000
81e30000
81c30000
81a30000
81830000
81630000
81430000
81230000
8103fff9
80e20000
80c10000
80a10000
80810000
80600000
80400000
80200000
80000000
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f40000
88d40000
88b40000
88940000
88740000
88540000
88340000
88130000
87f30000
87d30000
87b30000
87930000
87720000
87510000
8731ffed
870f0000
86ef0000
86cd0000
86ad0000
868d0000
866c0000
864c0000
862c0000
860c0000
85ec0000
85cc0000
85ac0000
858c0000
856c0000
854c0000
852c0000
850cffff
84ebfff7
84cbfffa
84abfff0
848bffdf
846affe2
844affec
842afffd
840a0000
83e90000
83c9ffed
83a8ffff
8387ffe9
83670000
83460000
83250000
83050000
82e50000
82c5fffd
82a40000
82830000
82630000
82430000
82230000
8203ffee
81e3ffed
81c3ffed
81a3ffed
8183ffed
8163ffed
8143ffed
8123ffec
8103ffea
80e3ffea
80c3ffea
80a3ffde
8083ffc7
8062ffd7
8042ffdd
8022ffe3
8000ffee
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f40000
88d30000
88b3fff0
8892fff9
8871ffe8
8851ffff
88300000
8810fffe
87f0fff9
87d0ffef
87afffda
878f0000
876f0000
874f0000
872f0000
870f0000
86ed0000
86cd0000
86ac0000
868b0000
866b0000
864b0000
862b0000
860b0000
85ea0000
85ca0000
85aa0000
85890000
85690000
85490000
8528fff1
85080000
84e80000
84c80000
84a80000
8486ffff
84660000
84460000
84250000
84050000
83e50000
83c50000
83a40000
8384fff3
8364ffe4
8344ffd4
8323ffd5
8303ffd9
82e3ffd9
82c3ffd4
82a2ffd4
8282ffe4
8262fff3
82420000
82210000
82000000
81e00000
81c00000
81a00000
81800000
81600000
81400000
81200000
81000000
80e00000
80c00000
80a00000
80800000
80600000
80400000
80200000
80000000
