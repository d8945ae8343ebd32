T10 to T16: top clock trunk, band pipes and channels
====================================================

Runs T10 to T16 took the top from synthesis towards global routing with the
register tree of the revised clocking plan (review S17). Each ran in a build
of its own from the committed scripts of its branch, T11 at 4 threads and
the others at 8. From T12 on the top is synthesized with every register kept
and the RTL gates on the partitions' chain inputs (run L2). None reached
detailed routing: global routing now stops the flow while overflow remains.

Clock tree
----------

The tree builder's tree of run T8 put the top's registers between 450 and
1,102 ps (1% to 99%) at the placement estimate and needed 10,010 hold
buffers. With the trunk, taps balanced by measured arrival (FLW-0974) came
within 735 to 764 ps of each other in T10::

    [INFO FLW-0975] clock trunk: 109 delay buffers of 26.6 ps; top registers from 501.8 to 862.2 ps,
                    1% 505.3, median 764.7, 99% 827.8

Inside a tap, registers behind a clock gate and its own tree still came up
to 300 ps after the free ones, and hold repair inserted 16,267 buffers for
21,627 endpoints (T8: 10,010), most on scan hops between gated and free
registers. The leaf balance (review S20) was added after T10. In T12 it
closed the low end of the spread::

    [INFO FLW-0975] clock trunk: 130 delay buffers of 26.6 ps; top registers from 526.6 to 972.5 ps,
                    1% 612.2, median 797.0, 99% 939.6
    [INFO FLW-0979] clock trunk: 471 of 2021 leaves delayed by 1772 buffers to the mean of 787.1 ps;
                    top registers from 710.9 to 972.5 ps, 1% 766.9, median 797.1, 99% 939.4

The test clock balance moved the core input of the test clock muxes onto
the control end's trunk in T10 (fabric and TCK registers at 730 ps in
``test_mode`` against 748 ps for the core registers). In T12 it found no
trunk net early enough (FLW-0977, wanted arrival -13 ps), so the muxes kept
their tap. That case is not understood yet.

Global routing of T10
---------------------

T10 changed the clock alone. After 30 rounds its global route still
overflowed, more than T8's, on M2 and M3, where the extra hold buffers
stand::

    M2   2003272   762231   38.05%   8 / 1 / 6945
    M3   2478134   742286   29.95%   1 / 6 / 9330
    Total                             22 / 13 / 19425     (T8: 14,764)

Channels
--------

The track budget of run T8 showed the channels' part: about 320 repair
buffers and 64 stages of partition 3's partial pipe stood in the channel west
of partition 1 at mid-height, and their nets crossed partition 0 to the
control end. Three ways to keep the channels clear were tried.

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - result
   * - T11
     - placement blockage over each channel more than 20 um from a band,
       after global placement
     - detailed placement stopped on 27 K/V lane registers that global
       placement had put there (DPL-0036)
   * - T11b
     - blockage only over the free spans, the band pipes fenced, the merge
       fence widened to every gate that reaches its registers
     - global placement diverged twice (GPL-0305), with the fences
       overlapping and without
   * - T12
     - channel rows cut more than 20 um from a band, the north band pipes
       fenced east of the control end
     - placed, but setup -817 ps after placement (T10: -7 ps): inside the
       fence the pipe stages of partitions 2 and 3 gathered near their
       sources and the last stage reached 600 um to the merge unit

In T13 the pipe stages were fixed in the north band by the scan hook, one
stage at the west edge of each partition (``flow/attn_slice/band_pipes.tcl``),
with the channel rows still cut. Global placement then spread the merge
unit's gates over the strip: at the placement estimate nets of 150 fF drove
its paths to the partial store, which missed by 36 ns, and the placer's
repair added 109,431 buffers (T10: about 3,000). T12, also with cut rows,
had added 13,627. The rows are whole again in T14, which kept the fixed pipe
stages and placed with setup at -18 ps (T10: -7 ps).

Global routing of T14
---------------------

T14 (clock trunk with leaf balance, north band pipe stages fixed, channel
rows whole) placed with setup at -18 ps, left -175 ps on 13 scan inputs of
the merge unit's adder after the tree and hold at -63 ps after 15,949 hold
buffers (flow mode, placement estimate). Its global route nearly
converged, with 25 overflowing edges left after 15 rounds, all at the south
band's edge by the channel mouths between partitions 2 and 3 (x 670 to 676
um, y 28 um), where the K/V lanes turn north::

    M2   2002966   578883   28.90%   0 / 0 / 0
    M4   1951821   586067   30.03%   1 / 0 / 15
    M6   1279885   383833   29.99%   1 / 0 / 4
    Total                             3 / 3 / 25        (T8: 14,764; T10: 19,425)

The flow stops there, since no detailed route starts on a global route with
overflow.

.. list-table::
   :header-rows: 1

   * - run
     - placed setup (ps)
     - hold buffers
     - global-route overflow
   * - T8
     - -8.8
     - 10,010
     - 14,764 (5 rounds)
   * - T10
     - -7
     - 16,267
     - 19,425 (30 rounds)
   * - T14
     - -18
     - 15,949
     - 25 (15 rounds)

The hold buffers did not fall with the tighter tree. Nearly every scan input
needs one: a hop from Q to the next register's SI has 20 to 30 ps of delay at
FF against the flow's 25 ps hold margin, the 8 ps uncertainty and the
derates, so the count follows the 16,000 scan flops rather than the skew.

T14 also showed a fault of the leaf balance: ``all_registers -clock
core_clk`` returns the fabric and TCK registers behind the test clock muxes,
timed there at their own clocks' arrival (about 300 ps), so the balance
delayed their leaves by 17 buffers (230 ps) and in ``test_mode`` they sat
700 ps after the core registers (FLW-0977: no trunk net early enough).
Those registers are now left out of the means. T15 reran the tree from T14's
placement with that fix::

    [INFO FLW-0979] clock trunk: 592 of 1972 leaves delayed by 1665 buffers to the mean of 777.5 ps;
                    top registers from 753.2 to 940.8 ps, 1% 759.5, median 792.2, 99% 857.5
    [INFO FLW-0978] test clock: _106254_/B (tck) on clktrunk_control_3_1_net with 5 buffers;
                    its registers at 791.7 ps in test_mode, core registers at 797.4 ps

T15's global route ended at 44 overflowing edges (M4 26, M6 12, M3 4, M5 2)
in eight gcells: four at the same channel mouth between partitions 2 and 3,
and four in the 4 um channel between the partial store and partition 0 (x
170 um, y 112 to 117 um). The router suggests a smaller layer adjustment
(GRT-0704, 25% to 18%).

T16 reran global routing on T15's clock tree database with two changes:
the clock trunk's nets keep their non-default rule (the script before it
took the rule off every net, the trunk's 27 included), and the router holds
back 18% of each layer. It routed with no overflow after 15 rounds in 11
minutes::

    M4   2033058   580700   28.56%   0 / 0 / 0
    M6   1452583   371934   25.61%   0 / 0 / 0
    Total                             0 / 0 / 0

Detailed routing has not run on it. With less held back, the detailed
router has fewer spare tracks, so whether it converges is open.

.. image:: attn_slice_t15_grt.png

The picture is T15's database as global routing left it, drawn by
``flow/render_layout.py`` from its DEF: cells and the power grid, no global
routes. The pipe stages stand as dark columns in the north band at the west
edge of each partition.

Not checked
-----------

* T11, T12 and T13 were stopped before global routing, T12 during its
  repair after the tree and T13 after placement, so their congestion is
  unknown.
* That the cut rows caused T13's spread is inferred from T12 and T14, not
  shown by a run that changed the rows alone.
* The clock figures are at the placement estimate at SS, not extracted, and
  at no other corner.
* T15 ran from T14's placement with ORFS's step targets (``do-4_1_cts``)
  in a build of its own, not from a make rebuild.
