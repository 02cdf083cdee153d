e0c0
e0c0
e0c0
0000
