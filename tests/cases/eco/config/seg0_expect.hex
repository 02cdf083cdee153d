000000f0
87740000
87540000
87340000
87130000
86f30000
86d20000
86b10000
8690fffc
86700000
864f0000
862f0000
860f0000
85ed0000
85cd0000
85ad0000
858d0000
856d0000
854d0000
852d0000
850d0000
84ed0000
84cc0000
84ac0000
848c0000
846c0000
844c0000
842c0000
840b0000
83eb0000
83cb0000
83ab0000
838b0000
836b0000
834a0000
832a0000
83090000
82e80000
82c80000
82a80000
8288fffd
82660000
82460000
82260000
82060000
81e60000
81c50000
81a50000
81850000
81650000
81450000
81240000
81040000
80e30000
80c3fff2
80a1ffda
80810000
80600000
80400000
80200000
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
848f0000
846f0000
844f0000
842e0000
840e0000
83ee0000
83cdffe9
83adfffa
838dfff1
836cffff
834b0000
832a0000
830a0000
82ea0000
82c8ffff
82a8fff9
8288fff2
8268ffd5
8247ffff
82260000
82060000
81e50000
81c50000
81a50000
81850000
81640000
81440000
81240000
81040000
80e30000
80c20000
80a20000
80820000
80620000
80410000
80200000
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
85d30000
85b20000
85920000
85720000
85520000
85310000
85110000
84f00000
84d0fff4
84ae0000
848c0000
846c0000
844a0000
84290000
84090000
83e90000
83c90000
83a90000
83880000
83680000
83480000
83280000
8308ffff
82e70000
82c5fffc
82a40000
82830000
82630000
82430000
82230000
82030000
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
80820000
80620000
80410000
80200000
80000000
87720000
87520000
87310000
87110000
86f10000
86d10000
86b10000
86910000
86710000
86510000
86310000
86100000
85ef0000
85cfffea
85aeffe9
858e0000
856d0000
854dfffb
852dfff2
850dffe3
84ecffde
84ccfff1
84ac0000
848b0000
84690000
84490000
84290000
84090000
83e90000
83c90000
83a90000
83890000
83690000
83480000
83270000
83070000
82e60000
82c50000
82a50000
82840000
82640000
82440000
82230000
82030000
81e3ffff
81c3fffd
81a3fff4
8183ffde
8163ffd4
8142fff5
81220000
81010000
80e1fff2
80c1ffdd
80a0ffec
8080fffb
8060fffe
8040fffe
8020ffff
80000000
