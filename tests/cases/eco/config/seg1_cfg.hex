ff38
ffe2
fe70
0001
