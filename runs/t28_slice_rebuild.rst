T28: the top of the repaired RTL
================================

The top was built again from an empty build folder on the repaired RTL of
record P12, with P12's partition (its threshold ECO's vt variant), by
``make slice-eco NUM_CORES=10``: the rebuild to its global route and then
the timing ECO of record E1. This record gives the starts that stopped, and
what the run showed up to the point that it had reached when this was
written.

Starts that stopped
-------------------

1. On b0f9a50 the placement repair ended near -371 ps (flow mode, SS) on
   partition 2's read staging drain clock gate. The path came through the
   word select's buffer tree into the read-ahead's first-word test (-676 ps
   on the placement estimate before the repair, record P12). The read
   staging now keeps that test in a register of its own (80fdb07), and the
   run was started again.
2. On 80fdb07 the clock tree stage stopped at once with ``CTS-0056``
   (``Error when finding -clk_nets in DB``). The tdo register now has an
   asynchronous reset, which the kit offers only on rising-edge flops, so
   synthesis clocks it from the test clock mux's inverted output and puts an
   inverter in front of the TAP's other registers (``tap_clock``). The flow
   clones clock inverters next to their loads after the tree hook, which
   dropped ``tap_clock``, a net that the clock trunk script had listed for
   the tree builder. The list now leaves out an inverter's own output and
   keeps the nets behind it, and a tap that takes no sink is removed with
   its trunk buffer (fdd36e6). Two taps took no sink on this placement
   (``south_east_3`` and ``north_east_3``)::

       [INFO FLW-0997] clock trunk: tap south_east_3 takes no sink and is removed
       [INFO FLW-0997] clock trunk: tap north_east_3 takes no sink and is removed
       [INFO FLW-0972] clock trunk: 24 trunk buffers, 18 taps, 198 nets for the tree builder

   The stamps of synthesis, floorplan and placement were recorded by hand
   (``flow/stamps.sh attn_slice --record``) after the failed run, whose
   stages up to placement had ended, so that the restart kept them.

The run on fdd36e6
------------------

* Synthesis and floorplan as before (16 chains of 1,020 or 1,021 flops
  through the partitions and the top's segments; the reset register cloned
  28 times).
* Placement: setup -3.5 ps, TNS -25.8 ps after the placement repair (flow
  mode; T27: -15.0 ps).
* Clock tree, 747 s: 146 trunk delay buffers, then 511 of 2,018 leaves
  delayed by 1,247 buffers to the mean of 800.4 ps (top registers from 776.5
  to 921.9 ps); partition registers at 810.1 ps after 7 root delay buffers.
  The hold repair put in 16,141 hold buffers (T27: 16,038); the setup
  repair after it ended at -107.3 ps on partition 3's ``scan_in[2]``, a
  chain input that sign-off times at 10 ns or holds constant (T27: -114.4
  ps on a chain input).
* Global route, 4,927 s: no overflow after 19 extra rounds. Five far clock
  pin groups got a leaf buffer of their own; the balance put in 832 and 95
  delay buffers (top registers from 845.7 to 1,001.0 ps, mean 876.4 ps).
  The repair at 240 ps put in 1,763 buffers on 930 nets. The timing repair
  ended at -147.8 ps in the flow mode on ``g_partition[1].u_partition/
  scan_in[2]``, a chain input (T27: -143.1 ps on another), and the hold
  repair at +2.4 ps on the partial store's write data. The test mode step
  put 147 BUFx2 at 64 inputs, most of them the TAP's ``snapshot`` register
  (from -2.3 to 7.0 ps up to 30 to 41 ps with two or three buffers each),
  and two buffers went before tdo.
* Timing ECO (``flow/eco.sh``): started on the global route database. Its
  functional view, in which the BIST select is now timed (record P12),
  read as follows (SS setup, FF hold, ps; E1 on T27 in brackets)::

      before, placement estimate       setup  -38.8 (0.0)     hold -24.9 (-17.1)   TNS -1,665.9
      29 trees built again: 751 tree buffers; 1 clock leaf sized up
      after the trees, global route    setup  -62.1 (-58.7)   hold -39.9 (-18.7)   TNS -4,792.3

  It was still repairing when this was written, and the session that ran
  it ended before its detailed route, so its result, the top's sign-off
  and the project's own checks on the top are not in this record.

The stamps of stages 1 to 5 are recorded, so a later ``make slice-eco`` on
the same build folder starts at the timing ECO.
