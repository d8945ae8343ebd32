E2: the timing ECO at run T30's global route, to the top's first routed database of the current RTL
===================================================================================================

Run T30 (record T30) built the top of the current RTL up to its global
route and was in its timing ECO when its session ended. The build folder
was kept, so ``make slice-eco NUM_CORES=12 SIGNOFF_J=3`` at 436a3fd (whose
RTL, constraints and flow are f7cfdf4's) found the partition (P14) and the
top's stages 1 to 5 up to date by their stamps and started at the ECO. This
record gives the ECO, the detailed route and the sign-off of that database,
which is the top's final database of the current RTL, and the project's own
checks on it.

The timing ECO
--------------

The ECO session ran from 14:49 to 15:56 (67 minutes at 12 threads; T29's
took about 80). Its functional view on each step (setup and hold in ps,
slew misses)::

    step                              setup     hold    slew
    before, placement estimate          0.0    -21.6       2
    after the trees, global route    -137.8    -15.8      44
    after repair_design              -142.8    -64.9       0
    after repair_timing                -2.1    +25.0       0
    after the last global route        -6.1     -3.2      14
    after the ECO                      -0.9    +23.3      14

It built 31 trees again (763 tree buffers), sized up one clock leaf,
repaired 628 slew misses with 807 buffers on 449 nets and 191 resized
cells, and put in 39 hold buffers after the first global route and 206
after the last, with no hold buffer at the partitions' inputs. The last
repair_timing left -0.9 ps on ``_109703_/ENA``, a drain clock gate's
enable. Both global routes ended without overflow (4 min 39 s and 4 min
2 s). T29's ECO had ended at 0.0 ps, +24.7 ps and 27 slew misses.

The detailed route
------------------

The stock detailed route in the ``eco`` variant (15:57 to 17:35, 98.7
minutes at 12 threads, peak 37.0 GB) ended with no violation after nine
passes: 44,471 after the first, then 9,696, 7,501, 468, 39, 7, 6, 6 and 0
(E1: 45,644 to 0 in nine passes, 90.6 minutes at 14 threads). Fill placed
234,114 filler and decap cells, and the final report (15 minutes) and the
GDS merge followed; ``make`` ended at 17:52. The layout picture
``runs/attn_slice_route.png`` is E2's (``final_routing.webp.png``, shrunk
four times by ``flow/shrink_png.py``).

Sign-off
--------

``signoff run signoff/attn_slice.toml -D variant=eco -j 10 --out
build/so/attn_slice --record`` on E2's final database (``make
signoff-slice``'s command with ``--record``; make itself was not called),
17:53 to 19:10, with P14's partition run as the one it reads::

    PASS  lock, size, design, placement, structure, bench, coverage, crossings,
          equiv, gatesim, power, rtl, grid, mutants, parasitics, corners, macros,
          exceptions, constrained, sdc, lvs, routing, drc, goals
    OPEN  electrical   slew/func/SS: 38 pins over, worst _073281_/A 0.5729 ns;
                       TT 6 pins (0.3736 ns); capacitance: hold52930/Y 23.58 fF
                       (at most 23.04) at SS, TT and FF
    OPEN  slack        setup/func/SS and setup/bist/SS: -0.071155 ns,
                       u_read_staging.word[2][0] to u_read_staging.kv_data[260];
                       51 of 34263 endpoints miss, by 1.068 ns in all
                       hold/shift/FF and hold/capture/FF: -0.000115 ns,
                       ahb_hwdata[29] to u_ahb_slave.cross_wdata[29]; 1 endpoint
    FAIL  clocks       pending/*: nothing fails under the pending row
                       attn_slice:clocks: remove the row
    OPEN  ir           VDD 3.0163 % at g_partition[3]; VSS 2.8846 % at g_partition[2]
    OPEN  levels       build/so/attn_partition/report.json says OPEN
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL attn_slice (not signed off): 24 passed; failed: clocks;
    open: ir, slack, electrical, levels

The clock items themselves all pass (port skew and clock slew at every
corner), so the pending row for the clocks was stale and is removed; the
FAIL comes from that row alone. With the row removed, ``signoff run
signoff/attn_slice.toml -D variant=eco --only clocks -j 8 --out
build/so/clocks_e2`` on the same database (19:11 to 20:18) gave ``PASS
clocks 32 of 32 items passed``. Against E1:

.. list-table::
   :header-rows: 1

   * - item
     - E1 (RTL before the repairs)
     - E2 (current RTL)
   * - setup, func and bist, SS
     - -90.6 ps, 54 endpoints, TNS -1.39 ns
     - -71.2 ps, 51 endpoints, TNS -1.07 ns
   * - hold, FF
     - passes in func and bist; -11.1 ps on 6 endpoints from the BIST select
       in shift and capture
     - passes in func and bist; -0.1 ps on one endpoint from
       ``ahb_hwdata[29]`` in shift and capture
   * - slew over 0.32 ns, SS / TT / FF
     - 43 / 6 / 2 pins
     - 38 / 6 / 0 pins
   * - capacitance
     - passes
     - one pin over at every corner
   * - clock slew, TT
     - 66.5 ps, 2 pins
     - passes
   * - IR, VDD / VSS
     - 3.02% / 2.88%
     - 3.02% / 2.88%
   * - cell area
     - 15,000.8 um2
     - 15,335.2 um2
   * - signal wire length
     - 1,217,063 um
     - 1,221,290 um
   * - power (sign-off's workload)
     - 301.3 mW
     - 301.6 mW

What the misses show:

* Setup: the worst path leaves ``word[2][0]`` through the ECO's rebuilt
  tree (three ``ecotree`` buffers, 166 ps) and then passes the gate
  ``_060420_`` (an INVx13), whose old chain of six wire and gain buffers
  (``wire40669`` to ``wire63841``, 413 ps) the ECO left as it was, since
  gate outputs are not tree roots; after the word mux two wire buffers
  (110 ps) carry the data to the staged word register. It is E1's cause
  on another of the four word selects. Gate trees with the buffer beside
  the root are the next step.
* Hold in shift and capture: the port budget of ``ahb_hwdata[29]`` counts
  from a reference register whose clock arrives at 438 ps at FF; in the
  test modes ``u_ahb_slave.cross_wdata[29]``'s clock comes through the
  fabric clock's mux (``_108107_``) and two AHB payload clock gates and
  arrives 77 ps later. The path already has two hold buffers and misses
  by 0.1 ps. The ECO times the functional mode alone; the flat fast
  sessions, which time the ports from the same SDC, pass it (+0.6 ps worst).
* Slew and capacitance: 22 of the 38 SS pins, on 8 of 18 nets, hang on the
  clock tree step's hold buffers (HB4xp67), each driving a scan link's SI
  and a functional load over a long wire; the worst, ``hold52930``, is also
  the one capacitance miss. 11 more sit on nets that a scan flop drives.
  The ECO's repair met every limit on the global route's estimate and left
  14 misses after its last global route.
* The record item wrote 23 figures to ``runs/signoff.csv`` (synthesized
  cells 66,134, timed endpoints 138,494, and the bench's figures) without
  comparing them.

Own checks
----------

On E2's final database with P14's partition, each in its own session
beside the sign-off run (17:52 to 18:40):

* ``make vt-slice``: SLVT 4,197 of 103,068 cells (4.1%), RVT 66,421, LVT
  32,450 (``vt PASS``, limit 28%).
* ``make xcheck-slice``: the four-state reset run passes (``XCHECK PASS``).
* ``make scan-sim-slice``: 16 of 16 chains shift and load in order (32,085
  flops, longest 2,007; 759 s).
* ``make gate-bist``: all 31 macros pass in 5,363 cycles on the flat
  gate-level design (312,395 cells without tap, fill and decap cells).
* ``make slice-handoff``'s commands one by one (``flow/views.sh``,
  ``flow/handoff.sh``, sign-off's lef check, ``flow/check_handoff.sh``):
  the views at three corners and the four mode SDC are written; signoff's
  lef check stops with ``error run: asap7 has no deck for drawn layouts``
  (signoff 1.6d); the partition merge passes (4 instances, equal to P14's
  GDS); the own abstract check passes size and metal cover on M1 to M9 and
  fails pins on 154 west-edge ports, as on T27 (``handoff FAIL``).
* ``make -j2 flat-timing`` (E2 with P14's sign-off output): slow func and
  bist FAIL on setup (-71.2 ps, TNS -1.07 ns, as sign-off), slow shift
  and capture PASS, fast func, shift, capture and bist PASS (worst hold
  +0.6 ps, where sign-off has -0.1 ps in shift and capture at
  ``ahb_hwdata[29]``); no endpoint unconstrained in any session.
* ``make flat-ir``: VDD 26.61 mV (3.80%) and VSS 25.71 mV (3.67%) against
  2.4%, FAIL, as E1. ``make ir-maps`` drew the six maps in ``runs/``
  (``attn_partition_ir_*``, ``attn_slice_ir_*`` and ``flat_ir_*``), which
  are now P14's and E2's.
* ``flow/report_bist_select.tcl`` (an analysis script, not in the build) on
  the flat slice at both corners and in all four modes: the timed paths
  from ``u_bist_ctrl.bist_active`` reach 359 to 367 endpoints (the partial
  store's write data), with none under zero: hold at least +43.5 ps at FF
  and +116.9 ps at SS, setup at least +144.0 ps at SS in func and bist
  (+9,033 ps in shift and capture, whose period is longer).
