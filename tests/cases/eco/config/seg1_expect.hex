000000f0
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
85520000
85320000
85120000
84f20000
84d10000
84b10000
84900000
84700000
844f0000
842f0000
840f0000
83ef0000
83cf0000
83af0000
838f0000
836e0000
834efffc
832d0000
830c0000
82eb0000
82cafffd
82a9fffc
82880000
82670000
8247ffec
8227ffd5
8205ffed
81e50000
81c40000
81a40000
81840000
81640000
81440000
81230000
81030000
80e30000
80c20000
80a20000
80810000
80610000
8041ffff
8020ffff
80000000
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
85b40000
85940000
85740000
85540000
85340000
85130000
84f30000
84d20000
84b10000
84910000
84710000
84510000
84310000
84100000
83ef0000
83cf0000
83ae0000
838e0000
836e0000
834e0000
832e0000
830e0000
82ed0000
82cc0000
82ac0000
828a0000
82680000
82480000
82280000
82080000
81e70000
81c60000
81a60000
81860000
81660000
81450000
81240000
81040000
80e40000
80c30000
80a20000
8082ffed
8062ffe2
8042ffdc
8022ffd9
8000ffd4
87700000
8750fff5
8730ffd4
870fffe0
86efffe9
86cffffc
86affffe
868f0000
866f0000
864f0000
862f0000
860e0000
85eeffe8
85cdfffd
85adfff3
858dffdf
856cffee
854c0000
852b0000
850a0000
84ea0000
84c90000
84a80000
84880000
84660000
84460000
84260000
84060000
83e60000
83c60000
83a60000
83860000
83660000
8346fffe
83250000
8305fff9
82e5fff5
82c5fff2
82a5ffe2
8285ffd5
8264ffe3
8244ffee
8224fff8
82040000
81e30000
81c30000
81a30000
81820000
81610000
8141fff8
8121fff3
8101ffec
80e1ffd7
80c0ffde
80a0ffe1
8080ffe3
8060ffe7
8040ffe9
8020fff1
80000000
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
85b40000
85940000
85740000
85540000
85340000
85140000
84f40000
84d40000
84b40000
84940000
84730000
84520000
8432ffff
8412ffff
83f2fff9
83d10000
83b00000
83900000
836e0000
834dffff
832c0000
830cffed
82ebffd6
82cb0000
82aa0000
82890000
8269ffef
8248ffee
8228ffdd
82070000
81e60000
81c60000
81a60000
81860000
81650000
8145ffed
81240000
81030000
80e3ffff
80c3fffb
80a3ffe2
8082fff6
8061ffd5
8041fff6
80210000
80000000
