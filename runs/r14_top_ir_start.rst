r14: the top's IR drop at the banks' own power
==============================================

The limits now add no macro power to the banks, so the sign-off counts each
bank at the kit SRAM view's own 5.78 mW (1.345 pJ on every edge of both macro
clocks, with leakage) instead of 7.78 mW. The sign-off's power and IR checks
were run on the release 1.0 layout (run r13, commit 8af0238) with the new
limits (``--only power,ir``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 450 s
   figures: power_mw=121.52
   fail drop/VDD: 1.9908 % (at most 1.8), 12.5 mV at g_bank[6].u_depth_bank.u_ram (170.74, 123.456)
   fail drop/VSS: 2.2635 % (at most 1.8), 14.3 mV at g_bank[4].u_depth_bank.u_ram (16.084, 123.456)

Both worst nodes are depth banks (``fakeregfile_64x64``). A depth bank has 18
M4 supply pins of each net on its 28 um, where a stream bank has 44 on
33.6 um, so its 9.2 mA pass through fewer cuts. ``g_bank[4]``'s depth bank
lies at the die's west end, 59 um from the first VSS bump column at
x = 75 um, and ``g_bank[6]``'s depth bank lies under the VSS column at
x = 175 um, 46 um from the nearest VDD column.

Method
------

Grids were compared by solving the supply network of the routed top outside
the flow, with OpenROAD's ``analyze_power_grid``: each grid script was run on
the routed layout in place of the built grid, every instance drew the power
of the sign-off's instance table (each tile its own run's 3.258 mW), the
layers and cuts had the kit's sheet and via resistances, and each feed point
of ``signoff/vsb_top.sources.toml`` was a 1.6 um square on M9. On the release
layout this gave 12.54 and 14.26 mV, the sign-off's 12.5 and 14.3 mV, so its
figures predict the sign-off's rather than rank grids as the solver of r11
did, which read about 1.5 times high.

The segment currents of the sign-off's run (``ir/VSS.current.csv``) show each
bank's current entering its M4 pins at the middle of each pin, running along
the pin to the nearest M5 strap (up to 1.8 um of 0.096 um M4), up through V4
and V5 to the spine's M6, along M6 to the M7 straps over and beside the bank,
and on M8 to the bump column. To find what each part adds, each layer and its
cuts were made ideal in turn:

.. list-table::
   :header-rows: 1

   * - ideal in the solver
     - worst drop, VDD
     - worst drop, VSS
   * - nothing (release 1.0 grid)
     - 12.54 mV
     - 14.26 mV
   * - M4 (the banks' pins)
     -
     - 11.72 mV
   * - M5, V4 and V5
     - 8.94 mV
     - 9.38 mV
   * - M6 and V6
     - 5.55 mV
     - 5.88 mV
   * - M7 and V7
     - 6.92 mV
     - 7.52 mV
   * - M8
     - 5.70 mV
     - 6.35 mV
   * - M9 and V8
     - 11.52 mV
     - 13.21 mV

No single layer holds the drop. M6, M7 and M8 each hold a third to a half of
it: the current of a bank leaves through the one or two M7 straps of its net
over the bank's 8.36 um, and M7, at 0.544 um every 5.4 um, spreads it north
and south to few M8 straps. The bank's own M4 run and cuts hold another 2 to
5 mV.

Variants
--------

Every variant keeps the release grid where it is not named. Figures are the
solver's worst drop at the banks' 5.78 mW; 11.34 mV is 1.8%.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - M6 at 2.7 um over every bank
     -
     - 13.08 mV
   * - M7 at 2.7 um over every bank
     -
     - 14.68 mV
   * - M5 0.312 um at 1.35 um and M6 at 2.7 um over every bank, M7 at 5.4 um
       (the grid of r11 that overflowed, with M7 at the spine's pitch)
     -
     - 12.45 mV
   * - the same with M7 at 2.7 um over every bank
     -
     - 12.71 mV
   * - M9 straps between the pads, 1.6 um on 3.6 um, the nets alternating
     - 11.51 mV
     - 11.90 mV
   * - the bank's M5 straps moved 0.63 um, one onto the macro's middle
     -
     - 13.95 mV
   * - M9 straps between the pads, and the bank's M5 pair astride its middle
     - 10.38 mV
     - 11.31 mV
   * - both, and M6 at 2.7 um over every bank
     - 10.66 mV
     - 9.73 mV
   * - both, M6 at 2.7 um over every bank, and the bank's M5 at 1.35 um
     - 10.41 mV
     - 9.63 mV
   * - both, and M6 at 2.7 um over the depth banks
     - 10.47 mV
     - 9.72 mV
   * - both, and M6 at 2.7 um over the banks west of the first VSS column
     - 10.37 mV
     - 9.95 mV

Straps over the banks alone cannot meet 1.8%, because the current still has to
reach the bump columns through M7 and M8. The M7 straps over the banks were
made by a second grid, which cut the spine's own M7 straps at each bank, and
read worse. M9 carries no signals, and straps in the 34 um between the pads
carry the current north and south to every M8 strap on its way to the pads,
which removes 1 to 2.4 mV. The bank's M5 pair set astride the middle of the
macro shortens the run along each M4 pin. That meets VDD. For VSS, M6 at half
the spine's pitch over the banks is needed, and the west end, where the banks
draw VSS from one side only, needs it most.

Doubling the bank's M5 straps, and with them the cuts onto each M4 pin, gained
0.1 to 0.25 mV for a third of M5 over the banks, where the routes between the
spine's halves pass, and was left out. M8 is already 2 um wide at the 1 um
spacing that the kit asks between wide straps, so its pitch cannot shrink.
The banks were not moved: each depth bank faces its tile's depth pins west of
the tile's middle, and ``g_bank[4]``'s depth bank already stands at the west
end of its column.

The first of these grids that was routed, with M6 at half pitch over every
bank, is r15. The closing grid, with M6 at half pitch over the banks west of
the first VSS column only, is r16.
