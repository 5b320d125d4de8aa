r11: the spine's power grid and the bank currents
=================================================

The top's IR drop of r08 (3.01% on VDD and 3.53% on VSS at the workload's
power, against 1.8%) peaked at the depth banks in the middle and at the west
end of the spine. r10 found that the sign-off counts each bank at 7.78 mW: the
kit's SRAM view charges 5.78 mW of placeholder clock energy and the limits add
the specification's 2 mW on top. A bank then draws 12.3 mA at 0.63 V where the
requirements assume 3.17 mA.

The power check and the IR check of the sign-off command were run on the
routed top built from commit 0573ede (``--only power,ir``):

.. code-block:: text

   fail drop/VDD: 2.95 % (at most 1.8), 18.6 mV at g_bank[6].u_depth_bank.u_ram (174.724, 123.456)
   fail drop/VSS: 3.3784 % (at most 1.8), 21.3 mV at g_bank[4].u_depth_bank.u_ram (20.116, 123.456)

The segment currents of that run show each bank's current going up through
the V5 cuts of the M5 straps over the bank (about 1 mA a crossing), into M7
and along M8 to the nearest bump column of its net, up to 50 um for VDD and
75 um for VSS at the west end. The bank's own straps and cuts and the M8
spread make up the drop.

Grids were compared by solving the same supply network, with the same cell
powers and the same bump feed points, for each variant of the grid script on
that routed top, outside the flow. These figures are the solver's and read
about 1.5 times the sign-off's on this layout, so they rank the variants
rather than predict the sign-off.

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop, banks at 7.78 mW (VDD / VSS)
     - banks at 2 mW
     - routing
   * - as built in r08: M5 0.12 at 2.7 over the banks, M7 0.544 at 5.4,
       M8 1.6 at 5.4
     - 26.9 / 33.4 mV
     - 8.3 / 9.3 mV
     - routed (r08)
   * - M8 2.0 at 6.0
     - 26.0 / 31.9 mV
     -
     -
   * - M7 at 2.7
     - 24.2 / 29.2 mV
     -
     -
   * - M5 0.312 over the banks
     - 19.8 / 26.2 mV
     -
     -
   * - M5 0.312 at 1.35 and M6 0.288 at 2.7 over the banks, M7 at 2.7,
       M8 2.0 at 6.0
     - 12.7 / 14.5 mV
     -
     - global routing overflowed, 412 tracks after 50 passes (GRT-0116)
   * - the same with M7 at 5.4
     - 16.9 / 17.7 mV
     -
     - not tried
   * - chosen: M5 0.216 at 2.7 over the banks, M8 2.0 at 6.0
     - 20.4 / 26.3 mV
     - 8.1 / 8.0 mV
     - routed (this run)

A grid that meets 1.8% with every bank at 7.78 mW takes M5 and M6 over the
banks and half of M7, where the routes between the spine's halves pass, and
global routing overflowed. The chosen grid is sized from the specification's
currents: the straps over each bank are nearly twice as wide, which doubles the
cuts onto its M4 pins, and M8, which carries nothing else, is as wide as the
layer allows. M7 keeps 80% of its tracks for the top's signals. At the
specification's 2 mW a bank the solver reads 8.1 and 8.0 mV, which at its
ratio to the sign-off is about 5.4 mV or 0.86%, under half of the top's 1.8%
share; this is an estimate, since the sign-off cannot be run at that bank
power. At the sign-off's 7.78 mW the drop stays over the share, which
``signoff/pending`` lists with the limits' bank power as the cause.

The closing run's figures are in the README and ``doc/ir/top_ir.rst``.
