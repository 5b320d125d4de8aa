r05: routed tile and its sign-off run
=====================================

The tile was taken from placement through the clock tree, global and
detailed routing, an ECO stage and the GDS merge, and the sign-off command
was run on it twice.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow corner (ps)
     - hold, fast corner (ps)
     - other
   * - clock tree
     - +22.6
     - +5.2
     - 165 LVT clock buffers in six levels, 63.2% utilization
   * - global route
     - +20.6
     - +7.9
     - 16.1% of resources, no overflow
   * - detailed route and ECO
     - +25.4
     - +7.2
     - no router violations, 236 hold buffers in the ECO
   * - sign-off, func
     - +32.3
     - +8.6
     - shift +5,643 setup, +8.6 hold

The first sign-off run failed coverage (84.8% of branches), mutants and the
record. The tile's bench then had only the workload run, so most of the
tile's branches and mutants were not reached; with all eleven runs the second
run gave 100% of lines and branches, 100% of the drawn mutants and 95% of the
control mutants. Every layout, timing, DRC and LVS check passed:

.. code-block:: text

   setup_slack_func_SS_ns 0.03234      hold_slack_func_FF_ns 0.008599
   clock_latency_ns 0.1735             clock_skew_ns 0.0142
   port_skew_ns 0.0074                 clock_slew_ps 27.6
   ir_drop_pct 0.322                   power_mw 3.18
   drc_violations 0                    router_violations 0
   placed_cells 17323                  utilisation_pct 64.0

Only the record check failed, because runs/signoff.csv had no row for the
tile yet. The insertion of 173 ps at the slow corner is inside the tile's
230 ps share, and the drop of 0.32% at the workload's power is inside the
tile's 0.6%. Utilization rose from 58.0% at the floorplan to 64.0% with the
clock tree and 1,325 hold buffers, most of them on the scan links between
neighbouring flops and on the input ports.

Not judged by this run: flat timing with the top, and insertion and skew
through the hierarchy, which need the routed top.
