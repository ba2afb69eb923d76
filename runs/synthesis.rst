Synthesis runs and the choice of LANES
======================================

All runs use the project's synthesis (``make ulc_part-synth`` and
``make utila_ulc-synth``): OpenROAD-flow-scripts with the hierarchy kept, clock
gates inferred ahead of flip-flop mapping, LVT cells, the Kogge-Stone carry
map and the ABC speed script. Timing is read at SS without wires by
``flow/scripts/synth_timing.tcl``, first raw and then after ``repair_design``
and ``repair_timing``.

Run 1: first full partition
---------------------------

The first full RTL of the partition gave 92,383 cells (81,257 without buffers
and inverters), 13,032 um2 of cells. That is three and a half times the 26,000
cells of the plan, and above the 78,000 that the size check allows. The four
largest units were these::

    u_anchor_mem/u_anchor_rotator      36,354 cells   5,332 um2
    u_sample_rotator                   10,008         1,441
    u_anchor_mem/u_slope_track          9,635         1,136
    g_lane[0].u_mac_lane                5,226           708

The raw WNS of −827 ps came from unbuffered nets with fanouts of 58 and 75 in
the sample rotator's gain stage, which repair removes. The cause of the size
was the anchor rotator, which turns four layer values a cycle with two CORDIC
iterations a stage in carry-save rows.

Run 2: arithmetic rebuilt for timing
------------------------------------

With every stage of the rotators, tracker, interpolator and MAC lanes kept to
about three adder levels, the partition gave 86,830 cells (12,022 um2) and
missed by 15.4 ps on two endpoints after repair. The worst path lay in the
sample rotator's third stage (``g_stage_4[0].u_triple``), three CORDIC
iterations in one cycle. The anchor rotator was still 28,511 cells.

A change that moved the anchor derotation to the SRAM read side, one value a
cycle, was worked through on paper first. It was rejected, because it made
anchors late at every anchor boundary at four lanes and after a short
symbol, and saved less than claimed (the review table in the Utila-ULC design
review, section "Change review").

Run 5: smaller anchor rotator
-----------------------------

The anchor rotator was rebuilt with one CORDIC iteration a stage, ripple
adders and its gain in canonical signed digits: 15 cycles instead of 8, which
only delays when a packet's anchors reach the SRAM. Alone at SS it went from
35,062 to 21,584 cells and from 4,239 to 3,233 um2, with +254 ps of slack.
The partition then gave::

    ulc_part                  78,504 cells   64,210 without buffers   10,427 um2
                              54,412 logic, 9,606 flip-flops, 62 clock gates
    worst slack max 100.05    (after repair, sample rotator stage 4)

Run 6: top level
----------------

With the partition as a black box, the top gave 33,334 cells (27,247 without
buffers and inverters, 17,258 flip-flops, 82 clock gates), 6,444 um2. The
packet store is 9,230 cells and the output FIFO 7,875. WNS is +350 ps on
``core_clk`` and +1,030 ps on ``fh_clk``.

Choice of LANES
---------------

======  ==========  =========================================================
LANES   RE cycles   Partition cells
======  ==========  =========================================================
2       8           78,504 (run 5)
3       —           not possible: three lanes do not divide four layers
4       4           about 93,600: run 5 plus one interpolator (2,021 cells)
                    and one MAC lane (5,516) for each added lane, computed and
                    not synthesized
======  ==========  =========================================================

``LANES`` = 2 comes nearest the planned 26,000 cells and is the value used.
The partition is still about three times the plan, mostly in its three CORDIC
units. This stands as a miss of the plan, not of a limit: the size check's
ceiling is 78,000 cells without buffers.
