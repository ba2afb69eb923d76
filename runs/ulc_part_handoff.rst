Partition hand-off views
========================

Hand-off run 1 wrote the partition's hand-off views with
``make handoff-ulc_part THREADS=4`` (commit 36e5040) and read each back. Its
source is a clean rebuild of the partition from synthesis to the final stage
on this machine, whose stage figures equal those of runs 22 to 30:

===============  =========  ===========================================
Stage            WNS        Other figures
===============  =========  ===========================================
placement        +78.7 ps   52% utilization
clock tree       +51.3 ps   insertion 284.9 ps and skew 59.1 ps at SS,
                            200.1 ps and 46.0 ps at FF
global route     +30.0 ps   hold +9.6 ps at FF
final            +21.4 ps   hold +5.2 ps at FF, 55% utilization
===============  =========  ===========================================

The final database, GDS and SPEF were copied into a build folder of their
own, so no stage ran again. The manifest of the views gives the database's
SHA-256 (``3fd8da1b…``).

Views
-----

The views session (abstract and both netlists) took 21 s, each Liberty
session about 55 s and each SDC session about 2 minutes, on four threads.
The netlists leave out the fill and tap cells (``FILLER*`` and
``TAPCELL_ASAP7_75t_L``), 82,668 cells remain. The GDS and the SPEF are the
final stage's own files. The SPEF is copied under the names SS, TT and FF,
since the kit has a single RC model.

The resolved constraints name one reference pin for every port budget
(784 ``-reference_pin`` entries in ``func``), so they no longer need the
sign-off helper. The SRAM derate is written once for each corner that was
loaded, three times in all, which does no harm.

Read-back
---------

Every reader passed. These are the lines that the check printed, with the
slack of each corner and mode as OpenSTA reads it from the views::

    ok    ulc_part.pg.v: 82668 cells linked, 0 supply pins off VDD and VSS
    ok    ulc_part.lef: class BLOCK, 182.256 x 182.256 um
    ok    ulc_part.lef: 394 signal pins against 394 netlist ports, 0 missing or turned, 0 extra
    ok    ulc_part.lef: supply pins VSS (33 shapes on M6), VDD (33 shapes on M6)
    ok    ulc_part.gds: outline 0.000 0.000 182.256 182.256 against the abstract's 182.256 x 182.256 um
    ok    ulc_part_SS.lib: 394 signal pins against 394 netlist ports, 0 missing or turned, 0 extra
    ok    core_clk latest insertion falls from SS to TT to FF: 273.06793, 225.30621, 202.41455 ps
    ok    ulc_part_SS.spef: 0 loaded drivers without parasitics, 0 in part, 338 unloaded drivers without a wire

=====  =====  =============  =============
Mode   View   Setup WNS      Hold WNS
=====  =====  =============  =============
func   SS     +21.4 ps       +22.2 ps
func   TT     +258.1 ps      +14.5 ps
func   FF     +349.9 ps      +5.2 ps
shift  SS     +6,452.4 ps    +22.2 ps
shift  TT     +6,578.8 ps    +14.5 ps
shift  FF     +6,648.3 ps    +5.2 ps
=====  =====  =============  =============

Setup at SS and hold at FF in func equal run 30's sign-off figures. No scene
has a TNS. Each OpenSTA session took about 34 s, and the whole check about
4 minutes. The 338 drivers without a wire are cell outputs that drive
nothing, the same 338 that flat timing found in each partition copy of
run 50.

The supply ports ``VDD`` and ``VSS`` appear in every Liberty view as plain
inputs without arcs. The first read-back failed on them as two extra pins.
The check now accepts them when they carry no arc, and reports how many
signal pins have arcs (394 of 394).

The insertion delay that the Liberty views carry falls from SS to FF as it
must. A view written with the slow cells loaded would carry the slow figure
at every corner, and the check fails on that.

=====  ================================  ================================
View   ``core_clk`` insertion, rising     falling
=====  ================================  ================================
SS     193.1 to 273.1 ps                 205.1 to 297.8 ps
TT     155.4 to 225.3 ps                 163.1 to 240.9 ps
FF     136.0 to 202.4 ps                 141.5 to 213.5 ps
=====  ================================  ================================

The views are written without a driving cell on the clock port and on the
extracted layout, so their SS figure lies below the clock tree stage's
284.9 ps. The SRAMs have a typical view only, so every figure here is an
estimate.

Failure cases
-------------

``make test-handoff`` ran the check on the views as written and on four
damaged copies, and passed (5 of 5, about 9 minutes). Each damaged copy
failed on the item it was made for:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Damage
     - Failing line
   * - first signal pin left out of the abstract
     - ``ulc_part.lef: 393 signal pins against 394 netlist ports, 1 missing or turned, 0 extra (anc_data[0])``
   * - first net left out of the SS SPEF
     - ``ulc_part_SS.spef: 1 loaded drivers without parasitics (input1/Y)``, in the two SS sessions only
   * - SS view renamed as the FF view
     - ``core_clk latest insertion falls from SS to TT to FF: 273.06793, 225.30621, 273.06793 ps``
   * - shift constraints left out
     - ``ulc_part.shift.sdc is missing or empty``

Hand-off run 2
--------------

Hand-off run 2 wrote the views again with ``make handoff-ulc_part THREADS=4``
at commit d748762, from run 62: the partition rebuilt from synthesis on eight
threads with the tree of run 59 and the fitted RC, whose stage figures equal
run 61's (placement +74.2 ps, clock tree +49.3 ps, final +12.6 ps at SS and
hold +5.1 ps at FF). Its whole sign-off run passed before the views were
written. Every reader passed again, with these changed lines::

    ok    ulc_part.pg.v: 80114 cells linked, 0 supply pins off VDD and VSS
    ok    ulc_part_SS.lib core_clk insertion: min 160.3595, 168.31686, max 228.07961, 244.80067 ps (rise, fall)
    ok    ulc_part_TT.lib core_clk insertion: min 129.0685, 134.98792, max 191.07773, 206.57065 ps (rise, fall)
    ok    ulc_part_FF.lib core_clk insertion: min 113.0517, 117.29545, max 173.47832, 188.00433 ps (rise, fall)
    ok    core_clk latest insertion falls from SS to TT to FF: 228.07961, 191.07773, 173.47832 ps

=====  =====  =============  =============
Mode   View   Setup WNS      Hold WNS
=====  =====  =============  =============
func   SS     +12.6 ps       +19.1 ps
func   TT     +224.2 ps      +13.4 ps
func   FF     +284.7 ps      +5.1 ps
shift  SS     +6,410.4 ps    +19.1 ps
shift  TT     +6,525.3 ps    +13.4 ps
shift  FF     +6,585.3 ps    +5.1 ps
=====  =====  =============  =============

Setup at SS and hold at FF equal run 62's sign-off figures. The views give
the routed tree's insertion from the clock pin as 160.4 to 228.1 ps at SS on
the rising edge, where the clock tree stage estimated 196.7 ps and 41.6 ps of
skew. The latest leaf is 8.1 ps over the plan's 220 ps, and the spread of
67.7 ps is over its 50 ps. These are the views' shortest and longest clock
tree paths. Whether they are the leaves' own spread, over the flip-flops and
SRAM clock pins alone, was not checked, and flat timing has not been run on
this partition.

Not run
-------

The top's views were not written. No routed top was built with the current
scripts for this run, so ``make handoff`` stops at the top, and the top's
timing on the partition's Liberty was not compared with flat timing. The
comparison script was run only on the small netlists of the flat timing test,
with Liberty views of the small partition written by hand, to see that it
reads both sides and prints the table. ``signoff`` was not run on the views.
