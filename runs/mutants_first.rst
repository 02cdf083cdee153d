First mutation run
==================

Run M1 was ``signoff run signoff/align_cluster.toml --only lock,design,bench,mutants``
at commit 4ea43f9. The bench passed on the RTL, but with no mutant on, the workload run
failed on the RTL as the mutation flow reads it::

    BENCH FAIL window 0 lane 0: result 89f3ffee, expected 89f40000 (clk cycle 1759, ring cycle 207)

Each partition and unit was read in the same way and put into the bench alone. Only
``frontend_table`` failed. Its field select ``row[32*read_field +: 32]`` was written out
with a 57-bit signed index, which the simulator took as out of range, so every table
lookup returned 0 there. The select was rewritten as an index into a packed array of
four 32-bit fields (commit 33dd926), the same logic in both readings. The cluster read
that way then passed the workload, and the bench and the east trace were unchanged.
