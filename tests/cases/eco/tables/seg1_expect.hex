000000a0
84ef0000
84cffffe
84affffc
848ffffa
846ffff6
844ffff0
842fffe6
840fffe0
83efffdd
83cfffd7
83aeffd8
838effe2
836effef
834e0000
832d0000
830c0000
82eb0000
82cb0000
82ab0000
828b0000
826b0000
824b0000
822a0000
82090000
81e9ffd7
81c70000
81a60000
81860000
81660000
81450000
81240000
8103fffe
80e2ffe4
80c2fffa
80a2fffa
8082ffe5
8061ffe2
80410000
80210000
8000fffe
84ef0000
84cf0000
84af0000
848f0000
846f0000
844f0000
842f0000
840f0000
83ee0000
83cd0000
83ac0000
838b0000
836bfffc
834affeb
832affff
83090000
82e90000
82c80000
82a8fff6
8288ffd5
8267fff2
82470000
82260000
8206fff7
81e6fff5
81c5fffd
81a5fff1
8184fff1
8164ffda
8142ffe6
8122ffef
8102fff7
80e20000
80c10000
80a10000
80810000
80610000
80410000
80210000
80000000
84effffe
84cffff4
84afffea
848fffdf
846effd4
844effdf
842effe0
840effe0
83eeffe0
83ceffe1
83aeffe1
838dffe7
836d0000
834c0000
832cffe2
830bffeb
82eb0000
82ca0000
82a9fff3
82890000
82670000
82470000
82270000
82060000
81e6fffe
81c6ffd5
81a50000
81840000
81640000
81440000
8123fffe
81030000
80e20000
80c20000
80a20000
80820000
80620000
80410000
80210000
80000000
84ec0000
84cc0000
84ab0000
848b0000
846b0000
844b0000
842b0000
840b0000
83eb0000
83cb0000
83aa0000
838a0000
836a0000
83490000
83290000
83090000
82e90000
82c90000
82a90000
82880000
82680000
82470000
82270000
82070000
81e60000
81c60000
81a50000
81850000
81650000
8145ffff
8125ffec
81040000
80e40000
80c20000
80a10000
8081fffb
8061fff7
8041ffd4
8020ffda
8000ffff
