000001b8
84f30000
84d30000
84b30000
84808000
84730000
8453ffff
84320000
84008000
83f10000
83d10000
83b10000
83808000
836f0000
834dffff
832c0000
83008000
82eafff6
82ca0000
82aa0000
82808000
826a0000
824a0000
82290000
82008000
81e80000
81c8fff4
81a70000
81808000
81670000
81470000
8125ffd9
81008000
80e5fff2
80c30000
80a20000
80820000
80610000
80410000
80210000
80000000
82730000
82530000
82330000
82008000
81f1ffe9
81d00000
81ae0000
81808000
816cffdb
814bfffe
812a0000
81008000
80e80000
80c7ffff
80a5ffe9
80840000
8063ffff
80420000
8022fffc
80000000
89f30000
89d30000
89b30000
89808000
89730000
89530000
89320000
89008000
88f20000
88d20000
88b20000
88808000
88720000
88520000
88320000
88008000
87f2fffb
87d2fffa
87b1fff0
87808000
8771fff1
8751fffa
87310000
87008000
86eeffed
86cefffc
86aefffd
86808000
866e0000
864e0000
862d0000
86008000
85ed0000
85cc0000
85ac0000
85808000
856b0000
854b0000
852b0000
85008000
84ea0000
84ca0000
84aa0000
84808000
846a0000
844a0000
84290000
84008000
83e90000
83c90000
83a90000
83808000
83690000
83490000
83280000
83008000
82e80000
82c80000
82a80000
82808000
82670000
82460000
82260000
82008000
81e60000
81c60000
81a50000
81808000
81650000
81450000
81250000
81008000
80e50000
80c40000
80a30000
80820000
8062fff8
8042ffe5
8020ffe1
8000fffb
89ec0000
89cc0000
89ac0000
89808000
896c0000
894c0000
892c0000
89008000
88ec0000
88cc0000
88ac0000
88808000
886c0000
884c0000
882c0000
88008000
87ec0000
87cc0000
87ac0000
87808000
876c0000
874c0000
872c0000
87008000
86ecfff5
86cbffe2
86abffff
86808000
866b0000
864b0000
862bffff
86008000
85ebfff2
85cbffe3
85aafff9
85808000
856a0000
85490000
85290000
85008000
84e80000
84c80000
84a80000
84808000
84680000
84480000
84280000
84008000
83e80000
83c70000
83a70000
83808000
8366fff8
8346fff3
8326fff2
83008000
82e5ffeb
82c5fff5
82a50000
82808000
82640000
82440000
82240000
82008000
81e40000
81c40000
81a30000
81808000
81630000
81430000
81230000
81008000
80e10000
80c10000
80a10000
80810000
80610000
80410000
80200000
80000000
84eb0000
84cb0000
84ab0000
84808000
846b0000
844b0000
842b0000
84008000
83eb0000
83cb0000
83abffff
838b0000
836bffef
834bffe1
832affd8
83008000
82eafff1
82cafffa
82a90000
82808000
82690000
82490000
82290000
82008000
81e70000
81c70000
81a70000
81808000
81650000
81450000
81240000
81008000
80e20000
80c20000
80a20000
8080fff3
8060fff3
8040fffd
80200000
80000000
89f40000
89d40000
89b40000
89808000
89740000
89540000
89340000
89008000
88f30000
88d30000
88b20000
88808000
88720000
88520000
88320000
88008000
87f20000
87d20000
87b20000
87808000
87720000
87520000
8731fff9
87008000
86f0fff9
86cfffce
86aeffee
86808000
866effe7
864effd7
862dffe4
86008000
85ec0000
85cb0000
85ab0000
85808000
856b0000
854a0000
852a0000
85008000
84e9fff0
84c9ffe4
84a8ffd4
84808000
8468ffe9
8448fff5
84280000
84008000
83e80000
83c80000
83a80000
83808000
83680000
83470000
83270000
83008000
82e70000
82c70000
82a70000
82808000
82650000
82450000
82250000
82008000
81e50000
81c40000
81a40000
81808000
8162ffd7
8142ffd7
81220000
81008000
80e10000
80c10000
80a10000
80810000
80610000
80410000
80200000
80000000
89f30000
89d30000
89b30000
89808000
89730000
89530000
89330000
89008000
88f30000
88d30000
88b30000
88808000
8873ffdc
8852fffd
88320000
88008000
87f20000
87d10000
87b00000
87808000
876f0000
874f0000
872f0000
87008000
86ef0000
86cf0000
86af0000
86808000
866e0000
864e0000
862e0000
86008000
85ed0000
85cd0000
85ad0000
85808000
856d0000
854c0000
852c0000
85008000
84ec0000
84cb0000
84ab0000
84808000
846b0000
844a0000
842a0000
84008000
83e90000
83c70000
83a70000
83808000
83670000
83470000
83250000
83008000
82e50000
82c50000
82a50000
82808000
82650000
82450000
82250000
82008000
81e40000
81c40000
81a40000
81808000
8162ffdd
8142ffde
8122ffdf
81008000
80e2ffdf
80c10000
80a10000
80810000
80610000
80400000
80200000
80000000
82740000
82540000
82330000
82008000
81f10000
81d00000
81af0000
81808000
816d0000
814b0000
812a0000
81008000
80e80000
80c60000
80a50000
80850000
80640000
80430000
80210000
80000000
