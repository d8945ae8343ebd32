T17 to T20: top rebuilt by make with the partition's P8 views
==============================================================

Runs T10 to T16 placed the top against the partition's P6 timing views. P8
rebuilt the partition with its own clock hook and gave new Liberty views
(the abstract is byte-equal). We took P8's routed database into main's
build, synthesized the partition again (netlist byte-equal to P8's) and
rewrote its views, then rebuilt the top with ``make slice`` at 8 threads.

T17: placement with the P8 views
--------------------------------

The top's synthesis and floorplan came out byte-equal to T14's. Global
placement first differs at its first timing-driven repair, where the
partition's pin capacitances enter (6,634 buffers against T14's 6,628), and
the merge unit's log-add table then ended up spread over the merge fence.
After placement repair the worst path still missed by 316 ps::

    T14 3_4:  worst slack max -109.08 (a port path), table path +90.9 ps
    T17 3_4:  worst slack max -1395.19, tns max -198544.95
    T17 3_5:  final | ... | -316.512 | ... | 383 | u_merge_unit.u_pair.u_table.interpolate.low_carry_q$_DFF_P_/D

The cone from ``u_pair.u_table.log_add_q`` to ``interpolate.low_carry_q``
is about 25 gates deep. In T14 its cells lay in a column 7 um wide (x 13 to
20 um, y 176 to 203 um) with nets of 1 to 7 fF. In T17 the same cells
lie between x 18 and 137 um along the top rows of the control end, several
of them at x 136.9 um, the east edge of the merge fence, with nets of 10 to
22 fF and long-wire buffers between them. The path took 2,440 ps against
953 ps.

T18 and T19: more timing reweights
----------------------------------

Timing-driven placement reweights critical nets only twice by default, at
64% and 20% overflow. We tried more reweights, down to 15%, in a hook ahead
of global placement:

* T18 (79, 64, 49, 29, 21, 15): the first reweight came at iteration 1 with
  the cells still in one heap, and repair_design stopped::

      [CRITICAL RSZ-2008] buffering pin input1049/Y: wire step options empty

* T19 (64, 49, 29, 21, 15): after the routability step reverted to its best
  density, the reweights drove the placement apart. HPWL rose from 1.07e9
  at iteration 1,096 to 12.5e9 at iteration 3,677, and overflow went back
  to 0.98. We stopped the run.

The hook was removed again.

T20: the same scripts again
---------------------------

T20 ran T17's scripts again at 8 threads, taken to global routing alone.
Its global placement was not T17's. It diverged after the second timing
reweight (iteration 1,025 against T17's 925), ended at an HPWL of 1.24e7 um
(T17: 9.4e5), and repair_design then inserted 132,134 buffers. We stopped it.

The first stage that differs is the global placement without pins (3_1),
whose inputs are byte-equal in every run. Its database hash (the flow's own
log line) against the load on the machine:

.. list-table::
   :header-rows: 1

   * - run
     - other work on the machine
     - time of 3_1
     - hash of 3_1_place_gp_skip_io.odb
   * - T14, twice
     - little
     - 87 s, 89 s
     - 92dce979e74b003a9c32, both
   * - T17
     - a detailed route at 6 threads
     - 160 s
     - 123e02fdd3d3ee21cf72
   * - T20
     - a detailed route at 6 threads
     - 163 s
     - 4012aaa14320e0f8af92
   * - 3_1 alone, variant det1
     - a detailed route at 6 threads
     - 82 s
     - 4a02771d57f74178fb2e

So the global placer does not repeat itself at a fixed thread count once
other jobs share the machine, and the top's placement is not stable under
such changes: of the two runs with the committed settings since T14, one
spread the table cone (T17) and one diverged (T20). T14's good result
cannot be had again by make on demand, and the flow needs a placement that
does not rest on luck. That work is open.

T16: detailed routing
---------------------

T16's global route (no overflow, runs T10 to T16) was routed in detail at 6
threads, with no iteration cap. The violations fell quickly and then
stalled::

    iteration   0      1      2      3    4    5    6   7 to 11
    violations  45,634 9,217  7,058  484  154  120  100  87, 84, 84, 81, 81

(T8 after six passes: 14,270.) In iteration 12 the kernel stopped the router
at 38.3 GB, while a sign-off run was using the rest of the memory.

The report of iteration 10 (``5_route_drc.rpt-10.rpt``) held 81 violations:
75 Rect Only and 6 Metal Spacing. All 75 Rect Only and 4 of the spacing
violations were on 14 of the clock trunk's nets, at the joints of their
double-width wires with vias and cell pins on M4 and M5::

    violation type: Rect Only
        srcs: net:clktrunk_control_3_1_net
        bbox = (123.8400, 79.7330) - (123.8640, 79.7600) on Layer M5

A repeat at 12 threads without changes gave the same counts as the 6-thread
run at 20%, 30% and 40% of iteration 0 (9,714, 11,159 and 16,992), so the
router repeats itself across thread counts, and we stopped it there. A hook
ahead of detailed routing now gives the 27 trunk nets a rule of double
spacing at the normal width (``FLW-0982``), while global routing keeps the
double width so that the guides leave room. With it, at 12 threads, T16's
route converged in 57 minutes (peak 36.5 GB)::

    iteration   0      1      2      3    4   5   6   7  8
    violations  44,136 8,725  6,765  332  13  11  11  1  0
