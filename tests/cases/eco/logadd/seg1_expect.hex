000001e0
84f4ffe2
84d4ffbf
84b3ffb8
8492ffaf
8472ffaa
8451ffa6
8431ffa2
8410ffa0
83f0ff9d
83cfff9a
83afff99
838eff98
836eff96
834dff95
832dff94
830cff93
82ecff91
82cbff92
82abff92
828aff91
826aff91
8249ff91
8229ff92
8208ff91
81e8ff93
81c7ff94
81a7ff95
8186ff97
8166ff98
8145ff99
8125ff9b
8104ff9c
80e4ffa0
80c3ffa2
80a3ffa6
8082ffaa
8062ffb0
8041ffb9
8020ffbf
8000ffe2
84f4ffe2
84d4ffbf
84b3ffb8
8492ffaf
8472ffaa
8451ffa6
8431ffa2
8410ffa0
83f0ff9d
83cfff9a
83afff99
838eff98
836eff96
834dff95
832dff94
830cff93
82ecff91
82cbff92
82abff92
828aff91
826aff91
8249ff91
8229ff92
8208ff91
81e8ff93
81c7ff94
81a7ff95
8186ff97
8166ff98
8145ff99
8125ff9b
8104ff9c
80e4ffa0
80c3ffa2
80a3ffa6
8082ffaa
8062ffb0
8041ffb9
8020ffbf
8000ffe2
84f4ffe2
84d4ffbf
84b3ffb8
8492ffaf
8472ffaa
8451ffa6
8431ffa2
8410ffa0
83f0ff9d
83cfff9a
83afff99
838eff98
836eff96
834dff95
832dff94
830cff93
82ecff91
82cbff92
82abff92
828aff91
826aff91
8249ff91
8229ff92
8208ff91
81e8ff93
81c7ff94
81a7ff95
8186ff97
8166ff98
8145ff99
8125ff9b
8104ff9c
80e4ffa0
80c3ffa2
80a3ffa6
8082ffaa
8062ffb0
8041ffb9
8020ffbf
8000ffe2
84f4ffe2
84d4ffbf
84b3ffb8
8492ffaf
8472ffaa
8451ffa6
8431ffa2
8410ffa0
83f0ff9d
83cfff9a
83afff99
838eff98
836eff96
834dff95
832dff94
830cff93
82ecff91
82cbff92
82abff92
828aff91
826aff91
8249ff91
8229ff92
8208ff91
81e8ff93
81c7ff94
81a7ff95
8186ff97
8166ff98
8145ff99
8125ff9b
8104ff9c
80e4ffa0
80c3ffa2
80a3ffa6
8082ffaa
8062ffb0
8041ffb9
8020ffbf
8000ffe2
89f40000
89d40000
89b40000
89940000
89740000
89540000
89340000
89140000
88f3fff9
88d30000
88b3fffd
88920000
88720000
88520000
88300000
88100000
87f00000
87cffffb
87aeffe4
878d0000
876d0000
874b0000
872b0000
870b0000
86eb0000
86ca0000
86aa0000
86890000
86690000
86480000
8628ffff
8608fffe
85e8fffd
85c8fffd
85a8fffd
8588fffc
8568fffb
8548ffe1
8527ffd9
8507ffeb
84e7fff2
84c7fff5
84a7fff7
8487fff9
8467fff9
8447fffb
8427fffc
8407fffe
83e7ffff
83c70000
83a70000
83870000
83670000
83470000
83260000
8306ffff
82e5fffd
82c40000
82a30000
82830000
82620000
82420000
82220000
82020000
81e20000
81c20000
81a10000
81810000
81610000
81410000
81210000
81010000
80e10000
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
88f3fff9
88d30000
88b3fffd
88920000
88720000
88520000
88300000
88100000
87f00000
87cffffb
87aeffe4
878d0000
876d0000
874b0000
872b0000
870b0000
86eb0000
86ca0000
86aa0000
86890000
86690000
86480000
8628ffff
8608fffe
85e8fffd
85c8fffd
85a8fffd
8588fffc
8568fffb
8548ffe1
8527ffd9
8507ffeb
84e7fff2
84c7fff5
84a7fff7
8487fff9
8467fff9
8447fffb
8427fffc
8407fffe
83e7ffff
83c70000
83a70000
83870000
83670000
83470000
83260000
8306ffff
82e5fffd
82c40000
82a30000
82830000
82620000
82420000
82220000
82020000
81e20000
81c20000
81a10000
81810000
81610000
81410000
81210000
81010000
80e10000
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
88f3fff9
88d30000
88b3fffd
88920000
88720000
88520000
88300000
88100000
87f00000
87cffffb
87aeffe4
878d0000
876d0000
874b0000
872b0000
870b0000
86eb0000
86ca0000
86aa0000
86890000
86690000
86480000
8628ffff
8608fffe
85e8fffd
85c8fffd
85a8fffd
8588fffc
8568fffb
8548ffe1
8527ffd9
8507ffeb
84e7fff2
84c7fff5
84a7fff7
8487fff9
8467fff9
8447fffb
8427fffc
8407fffe
83e7ffff
83c70000
83a70000
83870000
83670000
83470000
83260000
8306ffff
82e5fffd
82c40000
82a30000
82830000
82620000
82420000
82220000
82020000
81e20000
81c20000
81a10000
81810000
81610000
81410000
81210000
81010000
80e10000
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
88f3fff9
88d30000
88b3fffd
88920000
88720000
88520000
88300000
88100000
87f00000
87cffffb
87aeffe4
878d0000
876d0000
874b0000
872b0000
870b0000
86eb0000
86ca0000
86aa0000
86890000
86690000
86480000
8628ffff
8608fffe
85e8fffd
85c8fffd
85a8fffd
8588fffc
8568fffb
8548ffe1
8527ffd9
8507ffeb
84e7fff2
84c7fff5
84a7fff7
8487fff9
8467fff9
8447fffb
8427fffc
8407fffe
83e7ffff
83c70000
83a70000
83870000
83670000
83470000
83260000
8306ffff
82e5fffd
82c40000
82a30000
82830000
82620000
82420000
82220000
82020000
81e20000
81c20000
81a10000
81810000
81610000
81410000
81210000
81010000
80e10000
80c10000
80a10000
80810000
80600000
80400000
80200000
80000000
