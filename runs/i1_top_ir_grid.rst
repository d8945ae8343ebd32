I1: SRAM macro grids of the top against static IR drop
=======================================================

Run T8's IR check (``--only ir``) measured 1.88% on VDD and 1.70% on VSS
against the top's 1.4%, both at the block-table macros. We tried three
changes to the SRAM macro grids. None of them met the limit, and two broke
the grid. A fourth change, a second set of M8 and M9 straps in the core
grid, brings VSS within the limit and VDD to 1.50%. That change is committed
and still misses on VDD.

Method
------

No new sign-off run was made. Every figure below comes from one OpenROAD
script run on sign-off's own copy of the T8 database (the ``layout`` output
of the T8 IR run). The script drops the signal wires, rips up the supply
grid with ``pdngen -ripup``, rebuilds it from a power grid script and runs
``analyze_power_grid`` once per net, with one thread. It uses the same
inputs as the T8 IR run:

* the kit's layer and via resistances, as listed in that run's IR script,
* the power of all 93,964 instances that the run gave to the solver, with
  the SRAM macros at 4.05 mW (block table) and 10.74 mW (store),
* the 136 bump feed points per net of the sign-off configuration's bump
  table, each a 1.6 um square on M9, with the grid's own M9 pins turned into
  wires.

With the grid rebuilt from the committed power grid script, the method gives
the sign-off figures to the last digit: VDD 13.17 mV (1.8811%) at
``u_block_table.g_bank[0].u_sram.macro`` (168.88, 22.27) and VSS 11.91 mV
(1.7007%) at ``g_bank[1]`` (168.88, 65.90). A run takes 2.3 minutes and
3.4 GB.

Where the drop is
-----------------

The drop at the block table is not confined to the macros. Standard cells
in the channel between the block table and partition 0 (x 173 to 183 um)
already see 10 to 12 mV on VDD, and cells west of the macros see 10 mV. The
macros' own connection (M4 to M5 to M6) adds about 3 mV on top of that.

We summed the I²R loss of the wire segments in T8's VDD current file
(x 130 to 195 um, y below 100 um), with the strap widths of the grid:

.. list-table::
   :header-rows: 1

   * - layer
     - loss (uW)
     - largest drop on one segment (mV)
   * - M9
     - 46.4
     - 7.36
   * - M8
     - 46.9
     - 4.73
   * - M7
     - 18.2
     - 3.19
   * - M6
     - 27.5
     - 2.36
   * - M5
     - 6.9
     - 0.98
   * - M4 (macro pins)
     - 9.5
     - 1.44

Most of the loss is in the M8 and M9 mesh between the bumps and this corner.
Bank 0 lies about 50 um from every VDD bump, and bank 1 about as far from
every VSS bump. The loss of vias was not counted, because the current file
does not give the number of cuts.

Variants
--------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - T8 (committed grid), rebuilt
     - 1.8811%, 13.17 mV, bank 0
     - 1.7007%, 11.91 mV, bank 1
   * - V1: SRAM grid with M6 at 2.7 um, M7 at 5.4 um, M8 and M9 at 10 um
     - no result: 333 macro pin shapes unconnected (PSM-0069)
     - no result: 339 shapes unconnected
   * - V2: SRAM grid with M8 and M9 at 10 um
     - no result: a bump feed point at (158.48, 173.76) lies off M9
     - not run
   * - V3: SRAM grid with M6 at 2.7 um, tied to the core's M7
     - 2.394%, 16.76 mV, bank 0 (worse)
     - not run
   * - V4: core grid with a second set of M8 and M9 straps (committed)
     - 1.4973%, 10.48 mV, bank 0
     - 1.3483%, 9.44 mV, bank 1

A layer that the SRAM grid draws replaces the core grid's straps of that
layer inside the macro and its halo. In V3 this cut the core's M6 straps
across the macro column, so the control end lost its M6 path past the
macros. In V2 the core's VDD strap on M9 at x 157.68 um was removed over the
store, together with one bump's feed points. In V1 the SRAM grid's straps
from M6 up did not join the core grid, which left the store's supply pins
floating.

In V4 the new straps sit at an offset of 17.5 um, halfway between the
existing ones, whose offset of 5.0 um the bump table follows. Every feed
point stays on its strap.

Track cost
----------

The committed change (V4) adds straps on M8 and M9 only, which carry no
signal, so it takes no routing track over or beside the macros, and no M6
track in the passage north of the store. On the rebuilt database V3
put 31 M6 straps per net over the store (against 15). North of the store
(y above 173.09 um, x 139.81 to 173.06 um) it left 6 straps per net against
7, because the halo removed one core strap, so it took no M6 track from the
passage. The M6 straps were counted as shapes, not as routing tracks.

Next step
---------

VDD still misses by 0.7 mV at bank 0. The next step to try is a second M7
strap per net over the block table, tied to the core's M6 without
replacing it, or narrower spacing of M8 and M9 over the control end only.
Each step should be measured with the same script before a sign-off run.

Not checked
-----------

* No variant reached the limit on both nets, and no sign-off run was made
  on a changed grid. The flow was not rerun with the committed grid.
* VSS was not measured for V2 and V3.
* DRC of the rebuilt grids, the legality of the new M7 to M9 vias, and how
  the variants would route, were not checked.
* The measuring script lives in the build folder and is not part of the
  repository.
