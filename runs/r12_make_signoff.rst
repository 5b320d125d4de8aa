r12: first make signoff from a clean checkout
=============================================

``make signoff`` was run in one piece from a clean checkout of commit e8dcb1c:
both levels from the RTL to GDS with their hand-off views, the sign-off
command on each level with ``--record``, and the project's own checks on the
built layouts.

.. code-block:: text

   SIGNOFF PASS vsb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vsb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  utilization: 100.0% of the rows, target 58 +/- 3                  (floorplan-tile)
   FAIL xprop netlist func: cannot run: the harness did not finish its window   (xprop-netlist)
   FAIL ir_map top tile positions: the top's run counted g_tile[0].u_tile ... at 0 mW
   11 passed, 2 failed

Both levels' sign-off results were as expected: the tile passes, and the top
passes every check but the IR drop that ``signoff/pending`` lists. Three of the
project's own checks failed on faults of their own, not of the design:

- The floorplan check judged the tile's utilization on the routed DEF, whose
  rows are full of fillers. The utilization is the floorplan's, so
  ``make signoff`` now judges it on the placed tile, as CI does.
- The four-state check compiled the routed netlists with their 930,000 taps
  and fillers, which have no model, and the simulator stopped. It now leaves
  those instances, which have no pins, out of the copy that it simulates; on
  this layout it then passes in func and mbist with every control output known.
- The IR map took each tile's power from the top's instance table, where a
  hardened tile has none; the top's power check adds the tile's own run's
  3.258 mW outside it and says so in a note. The map now reads that note, and
  every tile position is then within 3% at 1.25 times peak.

The fixes change no layout, and r13 repeats the whole run from a clean checkout
of the commit that holds them.
