bank,port,cycles,view
0,pack,5,rtl
0,split,5,rtl
1,pack,5,rtl
1,split,5,rtl
2,pack,5,rtl
2,split,5,rtl
3,pack,5,rtl
3,split,5,rtl
4,pack,5,rtl
4,split,5,rtl
5,pack,5,rtl
5,split,5,rtl
6,pack,5,rtl
6,split,5,rtl
7,pack,5,rtl
7,split,5,rtl
8,pack,5,rtl
8,split,5,rtl
9,pack,5,rtl
9,split,5,rtl
10,pack,5,rtl
10,split,5,rtl
11,pack,5,rtl
11,split,5,rtl
12,pack,5,rtl
12,split,5,rtl
13,pack,5,rtl
13,split,5,rtl
14,pack,5,rtl
14,split,5,rtl
15,pack,5,rtl
15,split,5,rtl
0,pack,5,netlist
0,split,5,netlist
1,pack,5,netlist
1,split,5,netlist
2,pack,5,netlist
2,split,5,netlist
3,pack,5,netlist
3,split,5,netlist
4,pack,5,netlist
4,split,5,netlist
5,pack,5,netlist
5,split,5,netlist
6,pack,5,netlist
6,split,5,netlist
7,pack,5,netlist
7,split,5,netlist
8,pack,5,netlist
8,split,5,netlist
9,pack,5,netlist
9,split,5,netlist
10,pack,5,netlist
10,split,5,netlist
11,pack,5,netlist
11,split,5,netlist
12,pack,5,netlist
12,split,5,netlist
13,pack,5,netlist
13,split,5,netlist
14,pack,5,netlist
14,split,5,netlist
15,pack,5,netlist
15,split,5,netlist
