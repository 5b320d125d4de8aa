r32: release 1.5's top with release 1.6's tile
===============================================

The top of release 1.6 is release 1.5's ECO'd top of the 1.15 GHz grade as
built: ``make GRADE=1150 power-top`` copies its DEF, netlist, parasitics and
database and streams the DEF again with the new tile's GDS
(``flow/top/power_stream.tcl``). The figures are from
``signoff run signoff/vsb_top_1150_power.toml --record`` on the tile of r30's
build 5 (commit c80a8ca) and from the project's own checks on the same files.

Frozen check
------------

The sign-off's frozen check stopped before it compared anything:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 22 s
           error run frozen.start is the final layout itself
   ERROR goals        7 of 12 items passed, 0 s
   goals error cells_added this run measured no figure cells_added; ...

The check refuses a start that equals the final DEF byte for byte, and
release 1.6's top is release 1.5's DEF unchanged by design, so the check
cannot judge it, and the goals on cells and nets changed, which it measures,
have no figure. Giving the sign-off the same layout in another form only to
pass that test would work round the command, so both stand in
``signoff/pending`` with reasons that start with ``tool:``, and the top's
verdict is SIGNOFF OPEN. ``scripts/check_same_top.py`` stands in. It finds the
DEF, netlist and SPEF equal to release 1.5's byte for byte, the top cell's own
shapes equal on every layer, its 1,461,363 instances each with release 1.5's
cell and place, the 254 cells that it places besides the tile unchanged, and
the tile cell equal to the new tile's GDS. Run against release 1.4's top it
fails on the DEF, as it must.

.. code-block:: text

   SIGNOFF OPEN vsb_top_1150-power (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.5 (r28)
     - release 1.6
   * - power at the workload
     - at most 134.0 mW
     - 136.5 mW
     - 132.8 mW
   * - ``bench_prims_per_kcycle_response90``
     - at least 950
     - 1000
     - 1000
   * - setup, slow corner; hold, fast corner, the top on the tile's views
     - at least 0
     - +22.3 ps; +6.3 ps
     - +19.1 ps; +6.3 ps
   * - flat timing through both levels, every mode
     - at least 0
     - +12.0 ps setup (slow), +6.1 ps hold (fast)
     - +10.9 ps setup (slow), +6.1 ps hold (fast)
   * - core insertion and skew through both levels
     - at most 600 ps and 100 ps
     - 433.7 ps and 53.8 ps
     - 433.7 ps and 71.2 ps
   * - static IR drop at the workload, VDD and VSS
     - 1.92%
     - 1.81%, 1.75%
     - 1.80%, 1.73%

Flat timing reads the new tile's netlist and parasitics under release 1.5's
top (``scripts/flat_timing.py``). Its worst setup path lies inside a tile, in
the walker, and its worst hold path is release 1.5's own at ``axi_awready``.
Every path through a tile pin keeps at least the 3 ps that the context keeps
back. The skew through both levels grows from 53.8 to 71.2 ps, from the new
tile's earliest leaf, inside the limit of 100 ps.

Not checked here: the top's IR maps and grid tables, and the scan and
four-state simulations with the new tile, which the release run r33 makes.
