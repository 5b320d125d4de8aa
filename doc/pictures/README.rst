Layout pictures
===============

Every picture here is generated. ``flow/common/picture.tcl`` draws a layout
from its DEF in OpenROAD (``WIDTH`` 800 for a tile, 1600 for a top), and
writes a second picture with the power grid and without the cells
(``*_grid.png``). ``scripts/spare_picture.py`` draws the spare islands of the
1.15 GHz grade from both levels' routed DEF files and their planned points,
and ``scripts/eco_picture.py`` draws a fix in metal from its start and final
DEF files and its list of the spare cells that it took.

.. list-table::
   :header-rows: 1

   * - picture
     - layout
     - run and commit
   * - ``top_1150_fix.png``
     - release 1.5's fix at the AXI master of the 1.15 GHz grade's top, about
       23 x 26 um: the spare cells that it took dark blue, the other spares
       orange, the count's four registers green, the other cells as outlines,
       and the new wire of the 27 changed nets by layer (M1 grey, M2 red, M3
       teal, M4 violet)
     - r28, make signoff of 5fcd4ec
   * - ``tile_1150_power.png``
     - the 1.15 GHz grade's routed tile, release 1.6
     - r33, make signoff of 75ac31f
   * - ``top_1150_routed.png``, ``top_1150_routed_grid.png``
     - the 1.15 GHz grade's routed top, release 1.7, on release 1.6's tile
     - r36, make signoff of 9f0f270
   * - ``tile_1150_routed.png``
     - the 1.15 GHz grade's routed tile, release 1.4
     - r26, make signoff of 01acc26
   * - ``top_1150_spares.png``
     - the 1.15 GHz grade's spare islands: the top's ``core_clk`` islands
       red, its ``fabric_clk`` islands blue, the tiles' islands orange, the
       tiles light blue, the banks green
     - r26, make signoff of 01acc26
   * - ``top_routed.png``, ``top_routed_grid.png``
     - the 1.05 GHz grade's routed top, release 1.7
     - r36, make signoff of 9f0f270
   * - ``tile_routed.png``
     - a routed tile before release 1.0
     - r05
   * - ``tile_placed.png``, ``top_placed.png``
     - the first placed tile and top
     - r02 and r03
   * - ``tile_placed_grid.png``, ``top_placed_grid.png``
     - placed layouts with the grid, before release 1.0
     - added in commit 0b170b4; the run was not recorded
