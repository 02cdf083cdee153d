ff6d
fff2
ff6d
0000
