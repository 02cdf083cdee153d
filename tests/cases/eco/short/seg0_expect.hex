00000183
89f30000
89d30000
89b10000
89910000
89710000
89510000
89310000
89110000
88f10000
88d1ffff
88b1fffe
8891fff5
8870ffff
884f0000
882e0000
880effff
87eefff4
87cdffd8
87adfff5
878dfff9
876cffd6
874c0000
872b0000
870b0000
86eb0000
86ca0000
86aa0000
868a0000
866a0000
86490000
8629fff0
8609ffe2
85e9ffd1
85c8ffcb
85a8ffcc
8588ffc9
8568ffc3
8547ffbc
8527ffc0
8507ffbf
84e7ffbc
84c7ffb9
84a6ffba
8486ffbc
8466ffbc
8446ffb9
8425ffb8
8405ffbc
83e5ffbe
83c5ffbf
83a5ffbc
8384ffc3
8364ffc8
8344ffcc
8324ffcb
8303ffd1
82e3ffe2
82c3fff0
82a30000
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
80c10000
80a10000
80810000
80610000
80410000
80210000
80000000
80000000
80210000
80000000
80420000
80210000
80000000
89f00000
89d00000
89b00000
89900000
89700000
89500000
892f0000
890f0000
88ef0000
88cf0000
88af0000
888e0000
886d0000
884d0000
882d0000
880d0000
87ed0000
87cd0000
87ad0000
878dfffd
876cfffb
874cffff
872cffff
870cfff9
86ebffeb
86cbfff6
86abfffb
868bffff
866b0000
86490000
8629fff6
8609ffed
85e9ffd8
85c8ffe5
85a8fff3
8588fff6
8568fffb
8548fffd
8528ffff
8508fff9
84e70000
84c70000
84a60000
8486fffb
8466fff3
8446ffe8
8425ffd9
84050000
83e50000
83c50000
83a40000
83840000
83640000
83440000
83240000
83040000
82e40000
82c40000
82a40000
82840000
82640000
82440000
82240000
82040000
81e40000
81c40000
81a40000
81830000
81620000
81420000
81220000
81010000
80e1fff5
80c1ffeb
80a1ffde
8080ffd7
8060ffe4
8040ffee
8020fff7
8000ffff
8063fffb
80420000
80210000
80000000
80830000
8062fffb
8041fff1
80210000
80000000
80c70000
80a60000
80850000
80640000
80430000
80220000
8000ffe4
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f30000
88d3fff1
88b2fff8
88920000
88710000
88500000
88300000
88100000
87ef0000
87cf0000
87af0000
878f0000
876f0000
874e0000
872effff
870efffd
86eefffb
86cefff8
86aefff3
868effed
866effe5
864effd5
862dffe8
860dfff0
85edfff8
85cd0000
85ac0000
858c0000
856b0000
854b0000
852a0000
850a0000
84ea0000
84ca0000
84aa0000
84890000
84690000
84490000
84290000
84090000
83e90000
83c90000
83a90000
83890000
83680000
83480000
83280000
83080000
82e80000
82c70000
82a70000
82860000
8266fff6
8246ffeb
8226ffda
8205ffdb
81e5ffe9
81c5fff5
81a50000
81840000
81640000
81440000
81240000
81040000
80e40000
80c30000
80a20000
80810000
80610000
80400000
80200000
80000000
84100000
83f00000
83d00000
83b00000
83900000
83700000
83500000
83300000
83100000
82f0ffff
82d0fffd
82b0fffb
828ffff7
826efffa
824cffd6
822cfff1
820bffd4
81e90000
81c80000
81a7fff4
81870000
81660000
81460000
81260000
81060000
80e50000
80c40000
80a2ffd4
80810000
80610000
80410000
8020ffe9
80000000
80c70000
80a60000
8084ffe3
80630000
80420000
80210000
80000000
80800000
80600000
80400000
80200000
80000000
89f0ffff
89d0fff9
89b0fff2
8990ffec
8970ffe4
8950ffdd
8930ffd5
890fffcd
88efffd1
88cfffd3
88afffd5
888fffd5
886fffd5
884fffd3
882fffd1
880effcd
87eeffd5
87ceffde
87aeffe5
878effec
876efff3
874efff9
872e0000
870d0000
86ed0000
86cd0000
86ad0000
868d0000
866d0000
864d0000
862d0000
860d0000
85ed0000
85cd0000
85adffff
858dfff5
856cffdb
854cfff9
852c0000
850b0000
84eb0000
84cb0000
84ab0000
848b0000
846b0000
844b0000
842a0000
840a0000
83e90000
83c90000
83a70000
83870000
8367ffff
8347fffd
8327fff1
83050000
82e40000
82c40000
82a40000
82830000
82630000
82430000
82230000
82030000
81e30000
81c30000
81a30000
81820000
81620000
81420000
81220000
81020000
80e2fffc
80c2ffdc
80a1ffea
8081fff7
8061fffd
80410000
80200000
80000000
