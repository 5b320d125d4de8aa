r18: make signoff from a clean checkout, release 1.1
====================================================

``make signoff`` was run in one piece from a clean checkout of commit 7fddc5e,
with eight threads: both levels from the RTL to GDS with their hand-off
views, the sign-off command on each level with ``--record``, and the
project's own checks on the built layouts. Both levels were then run again
with ``--release``, and ``make check-views`` was run on the same build. The
tile came out byte for byte as in r13, and the top as in r17.

.. code-block:: text

   SIGNOFF PASS vsb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass drop/VDD: 1.6448 % (at most 1.8), 10.4 mV at g_bank[6].u_depth_bank.u_ram (170.74, 123.456)
   pass drop/VSS: 1.5805 % (at most 1.8), 9.96 mV at g_bank[4].u_depth_bank.u_ram (16.084, 123.456)
   SIGNOFF PASS vsb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS vsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (release 1.0)
     - r18 (release 1.1)
   * - top sign-off
     - SIGNOFF OPEN, ir open
     - SIGNOFF PASS
   * - setup slack, top, slow corner, every mode
     - +51.1 ps
     - +57.8 ps
   * - hold slack, top, fast corner, every mode
     - +4.8 ps
     - +1.8 ps
   * - static drop, top, at the workload
     - 2.65% VDD, 2.99% VSS (banks counted at 7.78 mW)
     - 1.64% VDD, 1.58% VSS (banks counted at 5.78 mW)
   * - power at the workload, top
     - 153.5 mW, of which the banks 124.5 mW
     - 121.6 mW, of which the banks 92.5 mW
   * - cell area, top
     - 5,469 um2
     - 5,523 um2
   * - signal wire, top
     - 576,870 um
     - 604,800 um
   * - hold cells, top
     - 952
     - 825
   * - core clock insertion and skew through both levels
     - 419.4 ps and 56.6 ps
     - 422.8 ps and 54.9 ps

The tile's figures are those of r13: setup +32.3 ps, hold +8.6 ps, 3.258 mW,
2,852 um2 of cells.

The project's own checks:

.. code-block:: text

   PASS flat_timing func SS setup: worst slack 25.4 ps          PASS flat_timing func FF hold: worst slack 2.3 ps
   PASS flat_timing func FF budget: earliest tile input 16.2 ps after the registers' mean, at g_tile[6].u_tile/scan_in[5]
   PASS clock_tree insertion: 422.8 ps   PASS clock_tree skew: 54.9 ps   PASS clock_tree banks: 43.1 to 55.2 ps ahead
   PASS scan_shift vsb_tile and vsb_top, every chain     PASS xprop netlist func and mbist, every control output known
   PASS vt_share: SLVT 0.0% at both levels               PASS floorplan, tile (placed) and top (routed)
   PASS ir_map tile VDD 0.385%, VSS 0.413% at 1.25 x (share 0.75%)
   PASS ir_map top VDD 2.056%, VSS 1.976% at 1.25 x (share 2.25%)
   PASS ir_map top tile positions: VDD 0.810%, VSS 1.072% at 1.25 x (limit 3%)
   PASS grid_tables
   13 passed, 0 failed

``make check-views`` held each level's LEF and Liberty to its routed layout
and timing: 49 checks, the largest difference 0.7 ps.

The top's hold slack of +1.8 ps at the fast corner is on a scan link between
two words of the clock-crossing FIFO (``g_beat[29].word[49]`` to the scan input
of ``g_beat[18].word[61]``), the path that flat timing reads at +2.3 ps. The static
drop is signed off at the banks' 5.78 mW in the func mode's workload; the
shift and mbist modes have no workload of their own and were not analysed.
