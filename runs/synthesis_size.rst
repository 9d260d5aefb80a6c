s1: cell counts at the first synthesis
======================================

The tile was synthesized at SS for each accepted number of pair pipelines, from the RTL of 06:20, with scan-ready flops, kept registers and kept clock gates (`make synth-tile-pipes`). The top's own cells were counted with the tiles as black boxes (`make synth-top`).

============  ======  =======================  ======  ======  ======
Level         PIPES   Cells                    Logic   Flops   SLVT
============  ======  =======================  ======  ======  ======
dpd_tile      1       27,413                   27,404  5,665   11.1%
dpd_tile      2       50,713                   50,613  10,027  12.7%
dpd_tile      3       76,800                   76,690  14,389  16.4%
gannet_dpd    2       19,824 (own cells)       19,810  5,311   1.5%
============  ======  =======================  ======  ======  ======

Logic counts leave out buffers and ties. One pair pipeline is about 13,000 cells, 17 multipliers of up to 16 x 16 and 1,525 flops. The two lane queues of 32 entries of 74 bits add about 4,700 flops a tile.

Decision. `PIPES_PER_TILE` stays at 2. It is the only value that gives the block its 20 macros (three a tile and eight banks) and meets the pass time: at 1, the four lanes would have to carry 6,656 updates at about 0.59 each a cycle, about 2,820 cycles for the crossbar phase alone, over the 2,800-cycle target. At 2 the block is about 4 x 50,700 + 19,800 = 222,600 cells, against the 123,000 of the early estimate, so the planned size in the specification was corrected to about 51,000 cells a tile and 20,000 of the top's own. The sign-off's planned sizes (54,000 for the tile and 30,000 for the top) cover these counts.

Not done: no attempt was made to reach the early estimate by cutting function. The lane queue depth of 32 comes from the credit rule and the grant loop, and was not reduced.
