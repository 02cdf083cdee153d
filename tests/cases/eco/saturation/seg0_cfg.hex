f060
f060
f060
0000
