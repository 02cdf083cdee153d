00000050
89f4fffd
89d4ffe9
89b4ffd6
8993ffc9
8973ffc8
8953ffc3
8933ffbc
8912ffb7
88f2ffb6
88d2ffb3
88b2ffae
8891ffad
8871ffab
8851ffa9
8831ffa6
8810ffa5
87f0ffa5
87d0ffa3
87b0ffa1
878fffa1
876fffa0
874fff9f
872fff9d
870eff9e
86eeff9e
86ceff9c
86aeff9b
868dff9b
866dff9c
864dff9b
862cff99
860cff99
85ecff9a
85ccff99
85abff98
858bff98
856bff98
854bff97
852aff95
850aff97
84eaff98
84caff97
84a9ff98
8489ff98
8469ff98
8449ff98
8428ff99
8408ff99
83e8ff9a
83c8ff99
83a7ff9a
8387ff9c
8367ff9c
8346ff9a
8326ff9d
8306ff9e
82e6ff9e
82c5ff9d
82a5ff9f
8285ff9f
8265ffa1
8244ffa0
8224ffa3
8204ffa5
81e4ffa6
81c3ffa5
81a3ffa8
8183ffab
8163ffac
8142ffae
8122ffb3
8102ffb7
80e2ffb7
80c1ffbb
80a1ffc3
8081ffc9
8061ffca
8040ffd6
8020ffe9
8000fffd
