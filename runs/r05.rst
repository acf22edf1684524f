r05: west pins gathered to 60% of the edge
==========================================

The ternary array settles as one block, 150 um high, while the key pins
spread over the whole 265 um of the west edge, so the outer key bits cross
up to 100 um. r05 placed the 191 west pins over the middle 60% of the edge
(0.83 um apart) on r04's floorplan, to bring every key register next to the
block.

================ ============ ============ =============================
draw             whole edge   60% of edge  worst path with pins at 60%
================ ============ ============ =============================
seed 1           -140.9       -164.8       BIST expect to a rule SRAM's compare
seed 2           -127.7       -120.3       leaf key copy to a matcher
seed 3           -86.2        -78.2        ternary priority select
total, seed 1    -3,916       -4,840
total, seed 2    -3,173       -3,493
total, seed 3    -3,430       -2,877
================ ============ ============ =============================

Gathering the pins gives no gain beyond the seed's spread. The worst path of
each draw moved to another block, each a broadcast or a deep select in one
cycle. The pins stay spread over the whole edge, which keeps each key bit at
the height of its slice of the array.

Not checked: spans between 60 and 100%.
