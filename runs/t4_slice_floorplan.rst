T4: top floorplan trials
========================

These runs placed the top (netlist of 13db7df plus the fetch change, partition
views from run P2's placement) to judge the floorplan before the merge unit of
run T3 landed. None went past placement.

Plan floorplan (761.94 x 188.46 um, 12.15 um north band)
--------------------------------------------------------

Placement and repair ended at -287 ps (TNS -89.7 ns), led by the merge pair
path, the fetch unit (``axi_arready`` into the outstanding counters, -166 ps)
and the top's reset register (a buffer chain of 15 stages, -114 ps). Global
routing on the placed design, three rip-up iterations::

    M2   46.30%   overflow 48956
    M4   38.60%   overflow 33759
    Total 28.60%  overflow 102340
    Global routing finished with congestion.

Most of the overflow sat over partition 0, in tiles where only M7 crosses,
on nets between the north and the south band. The merge unit's pair path was
spread along the whole strip (cells of ``u_merge_unit.u_pair`` per 50 um of x:
65, 182, 146, 97, 66, 135, 20, 83, 71, 35, 39, 31), because the placer's
density target of 0.45 pushed it out of the control end. The north band also
carries about 500 wires beside the control end in 12 um.

Fixes: the strip became 802.44 x 200.61 um with a 24.3 um north band, the
control units were fenced into the control end at a density of 0.60, the
reset register is cloned by tile, and the fetch counters take the handshake
a cycle late.

Fence trials
------------

* With only the named registers fenced (8,523 cells), global placement
  diverged (overflow 0.80 after 1,800 iterations, wirelength from 2.3e6 to
  3.2e7 um), because the placer keeps every other cell out of a fence. The
  fence now also takes the gates whose whole fan-out ends on fenced
  registers (37,120 more).
* Legalization then failed on a gate placed over the partial store
  (``DPL-0017 cannot place instance``), so the fence leaves out the macros
  and their halos.
* It failed again on 2,188 buffers that repair had added inside the fence
  without joining its group (``DPL-0034``). The fence is now released once
  global placement is done.

The scan outputs were also seen to miss by up to 513 ps where a top segment
ended far from the west edge, so each chain now ends on a core-clock flop at
the west edge.
