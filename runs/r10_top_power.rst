r10: the top's power, broken down
=================================

r08 read 153.9 mW for the top. With the eight tiles at 26 mW and the banks
taken at the specification's 2 mW each (32 mW), that left about 96 mW for the
top's own cells, three times the eight tiles with a third of their cells. The
power check of the sign-off command was run on the tile (commit fcb772a) and
on a routed top built from commit 0573ede, and ``scripts/power_breakdown.py`` split
each figure by class and by unit from ``report.json`` and
``power/instances.tsv``.

.. list-table::
   :header-rows: 1

   * - part
     - mW at the workload
     - note
   * - sixteen banks
     - 124.50
     - 5.78 a bank from the kit's Liberty, plus the 2 mW a macro that the
       sign-off adds
   * - eight tiles
     - 26.06
     - 3.258 each, from the tile's own run
   * - top's clock tree
     - 1.46
     - 526 LVT cells
   * - top's registers
     - 0.84
     -
   * - top's logic
     - 0.47
     - compressor 0.45 (with its registers), CDC FIFO 0.15, AXI master 0.12,
       collars 0.21, bank muxes 0.08
   * - hold cells
     - 0.04
     - 2,399 cells in that layout, at their nets' rates

The 96 mW is neither the spine's logic nor the workload's activity. The kit's
SRAM views are placeholders that charge 1.345 pJ on every rise and fall of
both bank clocks, 4 x 1.345 pJ x 1.05 GHz = 5.65 mW a bank whether it is
accessed or not, plus 0.13 mW of leakage. The sign-off adds the configured
2 mW a macro on top of the Liberty's power, so each bank counts 7.78 mW,
3.9 times the specification's 2 mW. Rebuilt from its parts, r08's figure is
2.8 + 92.5 + 32 + 26.1 = 153.4 mW.

The activity is the workload's own. Every pin of the top was annotated from
the workload run (none at the timer's default), and the tile pins carry the
same rates in the top's run as in the tile's own run: 0.005 transitions a
cycle on the broadcast bus (one change a primitive), 0.003 on the depth data,
0.26 to 0.30 on the addresses and 2.0 on the bank clocks. The hold cells follow
their nets' rates. The top's largest real item is its clock tree.

At the specification's 2 mW a bank the die draws about 60.9 mW at the
workload. The IR target rests on the bank currents, 3.17 mA a bank at
0.63 V by the specification against the 12.3 mA that the sign-off counts; run
r11 follows from this.

The tile's power in the top's run counts only if the tile's GDS is the one
its own sign-off run read. In the run above the tile had been written again
by the flow, and the top's run counted the tiles at 0 mW with a note alone, so
the closing run signs the tile off first on the GDS that the top then reads.
