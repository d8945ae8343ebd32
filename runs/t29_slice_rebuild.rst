T29: the top of the repaired RTL, from an empty build folder again
==================================================================

The machine came with an empty build folder, so run T28's databases were
gone. The partition was built again (run P13, ``make partition-vt
NUM_CORES=10`` at 64ad149, 57 minutes with the threshold ECO; the top's
synthesis ran beside it), and the top after it (``make slice-eco
NUM_CORES=12``, run T29). Nothing in the RTL, the constraints or the flow
changed from T28. Times below are wall-clock times of the stage logs.

P13, the partition
------------------

P13 repeats P12: the threshold ECO made the same 16 swaps, from -3.0 ps
to +10.9 ps at SS, with hold +7.3 ps at FF::

    vt_eco: _81500_ XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L, worst setup -3.0 to -0.0 ps
    ...
    vt_eco: 16 cells swapped, worst setup 10.9 ps at slow, worst hold 7.3 ps at fast

Its sign-off (``signoff run signoff/attn_partition.toml -D variant=vt -j
3``, beside the top's flow) ended ``SIGNOFF OPEN attn_partition (not signed
off): 28 passed; open: mutants``, and its record check found each of the 17
figures recorded for P12 in ``runs/signoff.csv`` measured again with the
same value. ``make vt-partition``: SLVT 5,448 of 52,324 cells (10.4%).
``make scan-sim-partition``: 8 of 8 chains pass. ``make xcheck-partition``:
pass. ``make partition-handoff``: the own abstract check fails pins on the
same 19 ports as P11 and P12, and signoff's lef check stops again with
``error run: asap7 has no deck for drawn layouts`` (signoff 1.6d).

T29, the top up to its global route
-----------------------------------

Every figure up to the global route equals T28's (record T28), as a run
at a fixed thread count on the same inputs should:

* Placement (3_3 and 3_5: 8.6 and 12.7 minutes): setup -3.46 ps, TNS
  -25.77 ps after the placement repair (flow mode).
* Clock tree, 15.6 minutes: 16,141 hold buffers, setup -107.3 ps on
  partition 3's ``scan_in[2]`` after the repair (flow mode).
* Global route, 102 minutes: no overflow after 19 extra rounds; five far
  clock pin groups, 832 and 95 delay buffers of the balance; repair_design
  at 240 ps put in 1,763 buffers on 930 nets; the timing repair ended at
  -147.8 ps on ``g_partition[1].u_partition/scan_in[2]``, hold +2.4 ps; the
  test mode step put 147 BUFx2 at 64 inputs.

The global route stage's steps took, by the times at which its log grew
(sampled once a minute): pin access and the first route 5 minutes, the
19 extra rounds 10 minutes, the far clock pins and the clock balance 9
minutes, repair_design 24 minutes, the setup repair 6 minutes, the hold
repair 43 minutes (2,157 endpoints), the test mode step 4 minutes and the
last incremental route 1 minute. T28 took 82 minutes for the same stage at 10
threads; the steps that take most of it run on one thread.

T29, the timing ECO
-------------------

The ECO (``flow/eco.sh``) started at 01:43 on the global route database.
Its functional view (SS setup, FF hold, ps; T28's, where it got that far,
in brackets)::

    before, placement estimate       setup  -38.8 (-38.8)   hold -24.9 (-24.9)   TNS -1,665.9
    29 trees built again: 751 tree buffers; 1 clock leaf sized up
    after the trees, global route    setup  -62.1 (-62.1)   hold -39.9 (-39.9)   TNS -4,792.3   17 slew misses
    repair_design                    500 nets, 851 buffers, 166 resized
                                     setup -107.4 (-107.4)  hold -66.5 (-66.5)   TNS -4,878.1    3 slew misses
    repair_timing, setup             256 endpoints: 73 resized (62 to a faster flavour), 17 buffers
                                     setup 0.0, 6 endpoints under the flow's margin
    repair_timing, hold              1,961 endpoints: 24 hold buffers
                                     setup 0.0   hold -10.1 (into the partial store's wd_in[31])   3 slew misses
    partition inputs                 none under 45 ps
    last full global route           setup -65.7   hold +3.0   TNS -734.6   27 slew misses
    repair_timing again              setup 114 endpoints: 83 resized (74 to a faster flavour), 8 buffers
                                     hold 144 endpoints: 159 hold buffers
    after the ECO                    setup 0.0   hold +24.7   TNS 0.0   27 slew misses

The view after repair_design equals T28's, so T28's ECO would have gone
the same way. Against E1 (T27's RTL and global route, record E1) the ECO
ends alike (E1: setup 0.0, hold +25.0, 19 slew misses), with more work on
the way: 1,961 hold endpoints in the first hold repair against 867, which
took about 40 of its 82 minutes. Both full global routes ended without overflow,
after 9 and 10 extra rounds (E1: none needed). As in E1, the resizer's last
worst setup endpoints are scan lockup latches' D inputs
(``scan_lockup_tail_5``), six of them under the flow's margin with a worst
slack of 0.0 ps.

The ECO script ran from 01:43 to 03:05; the stock detailed route of the
``eco`` variant started at 03:05 at 12 threads. Pin access took 7 minutes;
the first pass ended at 03:39 with 46,349 violations and the second at
about 04:05 with 10,951 (E1: 45,644 and 10,078), at a peak of 37.6 GB. The
third pass was running when the session ended, which ends the run, so T29
has no routed database, sign-off or own checks on the top.

Time from an empty build folder
-------------------------------

The stages' wall-clock times on this machine, with the figures that this
session did not reach taken from earlier runs::

    partition, make partition-vt NUM_CORES=10 (P13)            57 min
    its views                                                   1 min
    top synthesis (beside the partition, T29)                   8 min
    top floorplan and placement (T29)                          27 min
    top clock tree (T29)                                       16 min
    top global route stage (T29)                              102 min
    timing ECO, repair session (T29)                           82 min
    top detailed route (E1: 90.6 min at 14 threads; T27: 98 at 12)
    fill, final report and GDS (E1)                      about 20 min
    top sign-off run (E1: 4,036 s at -j 14; T27: 4,258 s)

That is about 7.8 hours from an empty build folder to the top's sign-off
verdict, more than a working session. ``flow/eco.sh`` now keeps a stamp of
its repair session (``build/stamps/attn_slice/eco_repair.sha256``), so a
rerun of ``make slice-eco`` whose repair inputs are unchanged starts at the
detailed route. T29's repair session ended before that change; its stamp
was written by hand from the same inputs, whose files are all older than
the session's start (01:43), so a kept build folder resumes T29 at its
detailed route.

The two hold repairs (43 minutes in the global route stage, in the flow
mode with ``scan_en`` free, and about 40 in the ECO, in the functional
mode) are the largest single steps; their worst endpoints are scan inputs
(``u_read_staging.kv_data[...]`` SI and the merge intakes' ``slot0_even``
SI). After the balance the top registers' clock arrivals span 845.7 to
1,001.0 ps, so a chain step between registers of two leaves can need hold
delay; whether that is the cause was not traced, and no shorter hold
repair was tried.
