ff9c
ff9c
ff9c
0000
