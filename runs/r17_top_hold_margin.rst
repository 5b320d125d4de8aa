r17: the top with a hold margin at its core-side inputs
=======================================================

The top was built again from synthesis with the layout mode of the
constraints holding the core-side inputs 15 ps longer (commit 62bfb03), on
the grid of r16. The input margin moved placement and the tree as well as
the hold repair, and the tree came out shorter than in r16. The project's
own flat timing and clock tree checks were run on the routed layout, and the
solver of r14 on its grid.

.. code-block:: text

   PASS flat_timing func FF hold: worst slack 2.3 ps, total 0.0 ps
   PASS flat_timing func FF budget: earliest tile input 16.2 ps after the registers' mean, at g_tile[6].u_tile/scan_in[5]
   PASS clock_tree insertion: 422.8 ps at g_bank[4].u_stream_collar.bist_addr[0]$_DFF_P_/CLK, late 452.1 ps (limit 600)
   PASS clock_tree skew: 54.9 ps (limit 100)
   PASS clock_tree banks: ahead of the registers' mean of 379.8 ps by 43.1 ps to 55.2 ps, window 30 to 100

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - this run
   * - flat hold slack across both levels, fast corner
     - -1.9 ps (``scan_in[0]``)
     - +2.3 ps (a scan link inside the clock-crossing FIFO)
   * - earliest tile input after the registers' mean, fast corner
     - 13.5 ps
     - 16.2 ps
   * - core clock insertion and skew
     - 489.5 ps and 58.4 ps
     - 422.8 ps and 54.9 ps
   * - hold cells at the top
     - 806
     - 825
   * - setup and hold slack after the ECO (flow, layout mode)
     - +29.3 ps and +6.4 ps
     - +45.6 ps and +2.3 ps
   * - solver's static drop at the workload, VDD and VSS
     - 10.32 and 9.90 mV
     - 10.32 and 10.17 mV

The worst flat hold path is now a register-to-register path, no longer an
input. The margin cost 19 hold cells. No sign-off run was made on this build:
the same commit's files, built again from a clean checkout, are the release
run r18.
