Placement runs
==============

Each level runs ``make LEVEL-place``: floorplan, scan swap, power grid, taps,
timing-driven global placement at a density of 0.60, scan stitching by
location, ``repair_design``, ``repair_timing`` with the 80 ps placement
margin, and detailed placement. Timing is read at SS with placement
parasitics, 5% OCV and 30 ps of setup uncertainty, with ideal clocks.

Partition
---------

Run 3 placed the first full RTL in a 200 um core and missed by 10.9 ps (TNS
−28.1 ps), in the sample rotator's three-iteration stages. Run 4 placed the
RTL with the arithmetic rebuilt for timing in a 184.68 um core: WNS +75.6 ps,
TNS 0, 52% utilization.

Run 8 is the current RTL, with the smaller anchor rotator, placed by the CI
flow from a clean checkout::

    floorplan: cells 10427.2 um2, scan swap 700.3 um2, macros 5617.9 um2, planned 17301.7 um2
    floorplan: core 179.010 x 179.010 um at 54%
    place: WNS 73.9 ps, TNS 0.0 ps, less the margin -6.1 ps
    SLVT cells 141 of 80303 (0.2%)
    Design area 16661 um^2 52% utilization.

The worst path runs from the scheduler's angle register through the sample
rotator's first direction decisions (``u_sample_rotator/g_short.u_first_directions``)
to ``angle_1``, 20 gate levels in 873 ps. WNS is 6.1 ps short of the 80 ps
that the placement margin asks for. That stage is the first to cut if the
margin is to hold at the clock tree, for example by deciding the first three
directions a cycle earlier from the angle register.

The four SRAMs stand along the south edge as planned (``ulc_part_place.png``):
macro 0 faces east (MY), macros 1 and 2 stand back to back, and macro 3 faces
west, with the logic columns between them. The utilization after placement
sits 2 points below the 54% of the floorplan, because the floorplan keeps 5%
of the cell area for the clock tree and hold buffers that come later.

Top
---

Run 7 placed the top with the eight partitions from an abstract of a placed
partition of 191.47 um, south row R0 and north row MX, 12 um channels and
margins and the 40 um east strip. The die is 853.9 x 426.9 um, which is 2:1
(``utila_ulc_place.png``)::

    floorplan: partition 191.472 x 191.472 um, die 853.888 x 426.944 um
    floorplan: u_part0 R0 at (12.000, 16.000)
    floorplan: u_part4 MX at (12.000, 219.472)
    place: WNS 61.4 ps, TNS 0.0 ps, less the margin -18.6 ps

Run 9 repeated it from a clean checkout with the current RTL, through
``make utila_ulc-place``, which now writes the partition's abstract from its
placed database (run 8)::

    floorplan: partition 183.360 x 183.360 um, die 821.440 x 410.720 um
    place: WNS 70.2 ps, TNS 0.0 ps, less the margin -9.8 ps
    SLVT cells 10 of 52706 (0.0%)

The partition has no Liberty view yet, so paths into and out of the
partitions were not timed in either run. The report also shows slew limits
broken on the two reset synchronizers' outputs (3.2 ns against 320 ps in run 9), whose
nets reach every register of their domain. Those nets need a buffer tree
before the clock tree stage. The east strip's utilization was not measured.
