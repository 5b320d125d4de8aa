r02: first placed tile
======================

The depth-7 tile was floorplanned at 58% utilization, its flops swapped for
scan flops, globally placed, stitched into eight chains by location and
repaired. Port buffers were added on every port, because the electrical check
wants a buffer at each port that switches.

.. code-block:: text

   design: 16607 cells, cell area 2733.2 um2, core 4490.9 um2, utilization 60.9%
   design: Vt R 11749 cells, 70.7%
   design: Vt L 4858 cells, 29.3%
   timing: setup worst slack 42.0 ps, total negative slack 0.0 ps
   timing: hold worst slack 16.4 ps, total negative slack 0.0 ps

The worst paths are in the walker: ``u_walker.p_bin_y[3]`` to
``u_walker.g_edge[1].w_value[19]`` (25 stages, 849 ps) and
``u_queue.read_select[6]`` to ``u_walker.p_bin_x[0]`` (24 stages, 844 ps).
Both meet. Global routing used 16% of the resources with no overflow. The
chains hold 493 to 494 flops, and every clock gate and scan flop has its test
enable on ``scan_en``. The placed, stitched netlist was proved equal to the
RTL with ``scan_en`` held low.

Not judged here: clock tree, hold after the tree, routing and IR drop. A
placement-time estimate of the tile's static drop was 1.36% on VDD and 1.39%
on VSS against the tile's 0.6%, dominated by clock gates that drive gated
clocks without a tree; it is not meaningful before the clock tree exists.
