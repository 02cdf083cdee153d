00000140
89e30000
89c30000
89a30000
89830000
89630000
89430000
89230000
89030000
88e30000
88c30000
88a30000
88830000
88630000
88430000
88230000
88030000
87e30000
87c30000
87a30000
87830000
87630000
87430000
87230000
87030000
86e30000
86c30000
86a30000
86830000
86630000
86430000
86230000
86030000
85e30000
85c30000
85a30000
85830000
85630000
85430000
85230000
85030000
84e30000
84c30000
84a30000
84830000
84630000
84430000
84230000
84030000
83e30000
83c30000
83a30000
83830000
83630000
83430000
83230000
83030000
82e30000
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
81030000
80e30000
80c30000
80a30000
80830000
80630000
80430000
8023fffe
8003fff5
89ea0000
89ca0000
89aa0000
898a0000
896a0000
894a0000
892a0000
890a0000
88ea0000
88ca0000
88aa0000
888a0000
886a0000
884a0000
882a0000
880a0000
87ea0000
87ca0000
87aa0000
878a0000
876a0000
874a0000
872a0000
870a0000
86ea0000
86ca0000
86aa0000
868a0000
866a0000
864a0000
862a0000
860a0000
85ea0000
85ca0000
85aa0000
858a0000
856a0000
854a0000
852a0000
850a0000
84ea0000
84ca0000
84aa0000
848a0000
846a0000
844a0000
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
82ca0000
82aa0000
828a0000
826a0000
824a0000
822a0000
820a0000
81ea0000
81ca0000
81aa0000
818a0000
816a0000
814a0000
812a0000
810a0000
80ea0000
80ca0000
80aa0000
808a0000
806a0000
804a0000
802a0000
800a0000
89e70000
89c70000
89a70000
89870000
89670000
89470000
89270000
89070000
88e70000
88c70000
88a70000
88870000
88670000
88470000
88270000
88070000
87e70000
87c70000
87a70000
87870000
87670000
87470000
87270000
87070000
86e70000
86c70000
86a70000
86870000
86670000
86470000
86270000
86070000
85e70000
85c70000
85a70000
85870000
85670000
85470000
85270000
85070000
84e70000
84c70000
84a70000
84870000
84670000
84470000
84270000
84070000
83e70000
83c70000
83a70000
83870000
83670000
83470000
83270000
83070000
82e70000
82c70000
82a70000
82870000
82670000
82470000
82270000
82070000
81e70000
81c70000
81a70000
81870000
81670000
81470000
81270000
81070000
80e70000
80c70000
80a70000
80870000
80670000
80470000
80270000
80070000
89e00000
89c00000
89a00000
89800000
89600000
89400000
89200000
89000000
88e00000
88c00000
88a00000
88800000
88600000
88400000
88200000
88000000
87e00000
87c00000
87a00000
87800000
87600000
87400000
87200000
87000000
86e00000
86c00000
86a00000
86800000
86600000
86400000
86200000
86000000
85e00000
85c00000
85a00000
85800000
85600000
85400000
85200000
85000000
84e00000
84c00000
84a00000
84800000
84600000
84400000
84200000
84000000
83e00000
83c00000
83a00000
83800000
83600000
83400000
83200000
83000000
82e00000
82c00000
82a00000
82800000
82600000
82400000
82200000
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
