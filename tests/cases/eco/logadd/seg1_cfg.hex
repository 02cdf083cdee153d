ffc4
ffe2
ffc4
0000
