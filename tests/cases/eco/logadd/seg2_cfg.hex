ff9c
ff9c
ffd8
0000
