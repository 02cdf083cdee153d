00000140
89f2fffd
89d2ffe2
89b1ffe4
8991ffff
89700000
89500000
89300000
890f0000
88ef0000
88cf0000
88af0000
888f0000
886ffff6
884fffec
882effd9
880effe4
87eefff7
87cefffd
87aeffff
878effff
876e0000
874e0000
872e0000
870e0000
86ee0000
86ce0000
86ad0000
868d0000
866d0000
864d0000
862d0000
860d0000
85ed0000
85cdfff7
85ac0000
858c0000
856c0000
854c0000
852c0000
850c0000
84ecfffe
84ccfff4
84abfffd
848a0000
84680000
84480000
84280000
84080000
83e80000
83c80000
83a80000
83870000
83670000
83470000
83270000
83070000
82e70000
82c70000
82a70000
8287fffc
8267fff0
8246ffde
8226ffff
82060000
81e60000
81c60000
81a60000
81860000
81660000
81450000
81250000
81050000
80e50000
80c50000
80a50000
80850000
80650000
80450000
80250000
80050000
89f4fff1
89d3ffef
89b1ffdc
89910000
89700000
89500000
89300000
890f0000
88ef0000
88cf0000
88af0000
888f0000
886f0000
884f0000
882f0000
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
86ad0000
868d0000
866d0000
864d0000
862d0000
860d0000
85ed0000
85cd0000
85ad0000
858dfffc
856cffff
854cffeb
852cffd8
850affe4
84eafff4
84cafffc
84a9fff9
8489ffff
84680000
84480000
84280000
84080000
83e80000
83c80000
83a80000
83880000
83670000
83470000
83270000
83070000
82e70000
82c70000
82a70000
82870000
82660000
82460000
82260000
82060000
81e60000
81c60000
81a60000
81860000
81660000
81450000
81250000
81050000
80e50000
80c50000
80a50000
80850000
80650000
80450000
80250000
8005fffe
89f10000
89d10000
89b10000
89910000
89700000
89500000
89300000
890f0000
88ef0000
88cf0000
88af0000
888f0000
886f0000
884f0000
882f0000
880f0000
87ef0000
87cf0000
87af0000
878e0000
876efffb
874efff8
872efff4
870efff0
86eeffee
86ceffe7
86aeffe3
868effde
866effd9
864effd4
862dffd7
860dffdf
85edffef
85cdfff8
85ad0000
858c0000
856c0000
854c0000
852c0000
850c0000
84ec0000
84cc0000
84ac0000
848a0000
84680000
84480000
84280000
84080000
83e80000
83c80000
83a80000
83880000
83680000
83480000
83270000
83070000
82e70000
82c70000
82a70000
82870000
82670000
82470000
82270000
82060000
81e60000
81c60000
81a60000
81860000
81660000
81460000
81260000
81060000
80e50000
80c5fffe
80a5fffc
8085fffb
8065fff9
8045fff8
8025ffec
8004fff7
89f1ffee
89d1fff4
89b1ffea
8991fff6
89700000
89500000
89300000
890f0000
88ef0000
88cf0000
88af0000
888f0000
886f0000
884f0000
882f0000
880f0000
87ef0000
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
868e0000
866d0000
864d0000
862d0000
860d0000
85ed0000
85cd0000
85ad0000
858d0000
856c0000
854c0000
852c0000
850c0000
84ec0000
84cc0000
84ac0000
848a0000
84680000
84480000
84280000
84080000
83e80000
83c80000
83a80000
83880000
83680000
83480000
8328fffe
8308fff8
82e8ffdf
82c7fff8
82a70000
82870000
82660000
82460000
82260000
82060000
81e60000
81c60000
81a60000
81860000
81660000
81460000
81260000
81050000
80e50000
80c50000
80a50000
80850000
80650000
80450000
80250000
80050000
