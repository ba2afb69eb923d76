Utila-ULC runs
==============

Each row is one run that decided something. Slack is at the ASAP7 SS corner
with 5% OCV and the specification's uncertainty. At synthesis it is measured
without wires, at placement with placement parasitics. A dash means that the
stage does not give the figure. Every run used four threads.

===  ====================================  ===========  =========  ========  ========  ========  =====  ============================
Run  Level and RTL                         Stage        WNS (ps)   TNS (ps)  Hold      Overflow  DRC    Area
===  ====================================  ===========  =========  ========  ========  ========  =====  ============================
1    ``ulc_part``, first full RTL          synthesis    −827       −134,571  −14       —         —      92,383 cells, 13,032 um2
2    ``ulc_part``, arithmetic for timing   synthesis    −15.4      −20.6     —         —         —      86,830 cells, 12,022 um2
3    ``ulc_part``, first full RTL          placement    −10.9      −28.1     —         —         —      19,979 um2, 49%
4    ``ulc_part``, arithmetic for timing   placement    +75.6      0         +11.3     —         —      17,647 um2, 52%
5    ``ulc_part``, smaller anchor rotator  synthesis    +100.1     0         −14       —         —      78,504 cells, 10,427 um2
6    ``utila_ulc``, first full RTL         synthesis    +350       0         —         —         —      33,334 cells, 6,444 um2
7    ``utila_ulc``, first full RTL         placement    +61.4      0         +12.0     —         —      854 x 427 um die
8    ``ulc_part``, smaller anchor rotator  placement    +73.9      0         —         —         —      16,661 um2, 52%
9    ``utila_ulc``, current RTL            placement    +70.2      0         +11.2     —         —      821 x 411 um die
===  ====================================  ===========  =========  ========  ========  ========  =====  ============================

Synthesis slack is given as the flow's synthesis report gives it: run 1 raw,
the others after ``repair_design`` and ``repair_timing`` on the netlist. Hold
is the worst hold slack that the same report gives, before any hold repair.
No run has reached the clock tree or routing, so no overflow or DRC figure
exists yet.

The records of the runs are in this folder:

* ``synthesis.rst``: runs 1, 2, 5 and 6, and the choice of ``LANES``.
* ``placement.rst``: runs 3, 4, 7, 8 and 9, with the layout pictures
  ``ulc_part_place.png`` and ``utila_ulc_place.png``.
