r13: make signoff from a clean checkout, release 1.0
====================================================

``make signoff`` was run in one piece from a clean checkout of commit 8af0238,
with eight threads: both levels from the RTL to GDS with their hand-off
views, the sign-off command on each level with ``--record``, and the
project's own checks on the built layouts. The tile was then run again with
``--release``.

.. code-block:: text

   SIGNOFF PASS vsb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vsb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 2.6508 % (at most 1.8), 16.7 mV at g_bank[6].u_depth_bank.u_ram (170.74, 123.456)
   fail drop/VSS: 2.9932 % (at most 1.8), 18.9 mV at g_bank[4].u_depth_bank.u_ram (16.084, 123.456)
   SIGNOFF PASS vsb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, slow corner, every mode
     - +32.3 ps
     - +51.1 ps
   * - hold slack, fast corner, every mode
     - +8.6 ps
     - +4.8 ps
   * - power at the workload
     - 3.258 mW
     - 153.5 mW, of which the banks 124.5 mW
   * - cell area
     - 2,852 um2
     - 5,469 um2
   * - die area
     - 4,789.7 um2
     - 76,906 um2
   * - cells at synthesis
     - 14,699
     - 23,693
   * - signal wire
     - 74,376 um
     - 576,870 um

The project's own checks:

.. code-block:: text

   PASS flat_timing func SS setup: worst slack 25.4 ps          PASS flat_timing func FF hold: worst slack 3.3 ps
   PASS flat_timing func FF budget: earliest tile input 12.5 ps after the registers' mean, at g_tile[4].u_tile/scan_in[5]
   PASS clock_tree insertion: 419.4 ps   PASS clock_tree skew: 56.6 ps   PASS clock_tree banks: 31.3 to 65.4 ps ahead
   PASS scan_shift vsb_tile and vsb_top, every chain     PASS xprop netlist func and mbist, every control output known
   PASS vt_share: SLVT 0.0% at both levels               PASS floorplan, tile (placed) and top (routed)
   PASS ir_map tile VDD 0.385%, VSS 0.413% at 1.25 x (share 0.75%)
   FAIL ir_map top VDD 3.313%, VSS 3.741% at 1.25 x (share 2.25%), open in signoff/pending
   PASS ir_map top tile positions: VDD 0.835%, VSS 1.116% at 1.25 x (limit 3%)
   PASS grid_tables

``make check-views`` on the same build held each level's LEF and Liberty to
its routed layout and timing: every pin on its side, layer and shape, and the
arcs of ``bcast_valid`` and ``batch_done`` (tile) and of ``prim_valid``,
``prim_ready``, ``axi_awready`` and ``axi_awvalid`` (top) within 0.5 ps of the
routed timing at SS, TT and FF.

The top's IR drop is the one open item. It rests on the banks counted at
7.78 mW each, the kit's placeholder SRAM power plus the 2 mW that the limits
add, where the requirements assume 2 mW a macro (r10, r11). The top's
``signoff run --release`` was not made, because an open item fails it by
definition.
