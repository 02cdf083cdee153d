000000f0
84f4ffe8
84d4ffcd
84b4ffb0
8492ffac
8472ffa8
8452ffa0
8431ff9c
8410ff99
83f0ff97
83cfff92
83afff93
838eff91
836eff8f
834dff8d
832dff8e
830cff8a
82ecff8b
82cbff8b
82abff8b
828aff8a
826aff8b
8249ff8b
8229ff8b
8208ff8c
81e8ff8b
81c7ff8e
81a7ff8d
8186ff8f
8166ff91
8145ff92
8124ff93
8104ff98
80e4ff98
80c3ff9c
80a2ffa0
8082ffa8
8062ffac
8040ffb1
8020ffcd
8000ffe8
84f4ffe8
84d4ffcd
84b4ffb0
8492ffac
8472ffa8
8452ffa0
8431ff9c
8410ff99
83f0ff97
83cfff92
83afff93
838eff91
836eff8f
834dff8d
832dff8e
830cff8a
82ecff8b
82cbff8b
82abff8b
828aff8a
826aff8b
8249ff8b
8229ff8b
8208ff8c
81e8ff8b
81c7ff8e
81a7ff8d
8186ff8f
8166ff91
8145ff92
8124ff93
8104ff98
80e4ff98
80c3ff9c
80a2ffa0
8082ffa8
8062ffac
8040ffb1
8020ffcd
8000ffe8
84f4ffe8
84d4ffcd
84b4ffb0
8492ffac
8472ffa8
8452ffa0
8431ff9c
8410ff99
83f0ff97
83cfff92
83afff93
838eff91
836eff8f
834dff8d
832dff8e
830cff8a
82ecff8b
82cbff8b
82abff8b
828aff8a
826aff8b
8249ff8b
8229ff8b
8208ff8c
81e8ff8b
81c7ff8e
81a7ff8d
8186ff8f
8166ff91
8145ff92
8124ff93
8104ff98
80e4ff98
80c3ff9c
80a2ffa0
8082ffa8
8062ffac
8040ffb1
8020ffcd
8000ffe8
84f4ffe8
84d4ffcd
84b4ffb0
8492ffac
8472ffa8
8452ffa0
8431ff9c
8410ff99
83f0ff97
83cfff92
83afff93
838eff91
836eff8f
834dff8d
832dff8e
830cff8a
82ecff8b
82cbff8b
82abff8b
828aff8a
826aff8b
8249ff8b
8229ff8b
8208ff8c
81e8ff8b
81c7ff8e
81a7ff8d
8186ff8f
8166ff91
8145ff92
8124ff93
8104ff98
80e4ff98
80c3ff9c
80a2ffa0
8082ffa8
8062ffac
8040ffb1
8020ffcd
8000ffe8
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
8713ffe2
86f3fff6
86d3fff1
86b3fff6
86920000
86700000
864f0000
862fffe6
860fffce
85eeffda
85cdffd6
85adffe4
858dfff1
856dfff3
854dfff4
852dfff5
850dfff6
84edfff7
84cdfff8
84adfff9
848dfffb
846dfffc
844dfffe
842dffff
840dffff
83edffff
83cdffff
83adffff
838dffff
836d0000
834d0000
832c0000
830c0000
82eb0000
82ca0000
82a90000
82880000
82680000
82470000
82270000
82070000
81e70000
81c60000
81a60000
81850000
81640000
81440000
81240000
81030000
80e30000
80c30000
80a30000
80820000
80610000
80410000
80210000
80000000
