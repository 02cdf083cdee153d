000001e0
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
84f4ffde
84d4ffbe
84b3ffb1
8492ffaa
8472ffa7
8451ffa1
8431ff9e
8410ff9a
83f0ff98
83cfff96
83afff94
838eff94
836eff92
834dff90
832dff8f
830cff8f
82ecff8e
82cbff8d
82abff8d
828aff8c
826aff8e
8249ff8c
8229ff8e
8208ff8e
81e8ff8e
81c7ff8f
81a7ff91
8186ff92
8166ff94
8145ff94
8125ff95
8104ff99
80e4ff9a
80c3ff9e
80a3ffa1
8082ffa6
8062ffaa
8041ffb1
8020ffbe
8000ffdc
