.. ===========================================================================
.. r01_lane_count.rst             First synthesis and the lane count
.. ===========================================================================

==============================
Run 1: first synthesis, lanes
==============================

The first synthesis of the full RTL was run with two lanes and with one, at
1.111 ns with the SS libraries (LVT and RVT) and registers kept by name. The
RTL was a working copy between commits cb8aedf and f895d7a.

The counts are given in the following table.

=====================  ===========  ===========
Figure                 LANES = 2    LANES = 1
=====================  ===========  ===========
Cells                  62,774       48,968
Registers              14,171       11,687
Cell area (um2)        9,469        7,358
WNS (ps), no repair    -118         -96
TNS (ns), no repair    -25.7        -10.6
=====================  ===========  ===========

Two lanes overran the planned 48,000 cells by 31%, and one lane came within
2% of it, so the block is built with one lane. The requirements accept one
lane at half the throughput, two services per refiner.

The worst paths were the lane's column transform behind the transpose read
multiplexer (fanout 43, 27 levels), the absolute sum of 32 values in one
cycle, the quadtree's level-32 sum and the aligner's rotation. The RTL was
then retimed: the last column butterfly was folded into the absolute sum,
the sums became carry-save trees, the aligner rotates in the read cycle, and
the lane cost latency went from 9 to 10 cycles. After that, synthesis of
commit f895d7a gave 47,496 cells with one lane (WNS +31.1 ps, no repair) and
59,658 with two (WNS +4.9 ps).
