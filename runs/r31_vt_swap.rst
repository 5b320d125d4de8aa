r31: the threshold-voltage recovery stage
=========================================

The stage (``flow/tile/vt_swap.tcl``) was first written and tried on a copy
of release 1.4's routed tile of the 1.15 GHz grade (``eco.odb``) with release
1.4's constraints, in the layout mode, then run in the release 1.6 flow on the
new tile with the context constraints. Leakage here is the timer's own figure
at the slow corner, summed over the cells by threshold class; the sign-off's
figures at the workload are in r30.

Order of the swaps
------------------

On release 1.4's tile, with 2,208 SLVT cells of 17,601 (12.5%) and 165.4 uW
of leakage at the slow corner:

.. list-table::
   :header-rows: 1

   * - order
     - leakage after (uW)
     - SLVT cells after
   * - RVT first, then LVT, most slack first
     - 126.4
     - 1,148
   * - RVT or else LVT for each cell, most slack first
     - 123.3
     - 1,069
   * - LVT first, then from LVT to RVT, most slack first
     - 110.8
     - 704 (4.0%)
   * - LVT first, then from LVT to RVT, largest leakage first (kept)
     - 109.0
     - 855 (4.9%)
   * - LVT first, by leakage saved for each ps of delay
     - 110.0
     - 824

An LVT cell leaks about a sixth of its SLVT twin at the slow corner and an
RVT cell about a seventh of the LVT one, so most of the saving comes from
leaving SLVT, and a first round at RVT spends the slack that other cells on
the same paths need for LVT. Cells on one path share its slack, and a large
cell saves several times what a small one does, so the cells that leak most
go first. Of the 655 ordinary candidates left at SLVT after the slack-ordered
run, 647 break setup at the slow corner at LVT alone and 8 touch hold: the
tile's worst path at +12 ps against the floor of +10 ps limits the recovery.

Hold needs a rule of its own. With every candidate at RVT, 760 ends at the
slow corner and 779 at the fast one lost hold, by up to 6.8 ps, because LVT
and RVT inputs load their nets less than SLVT ones and their drivers speed
up. The stage keeps every end's hold or 10 ps, whichever is less, and never
lets a corner's worst hold fall.

OpenROAD's own recovery (``repair_timing -recover_power``, four settings,
with and without a setup margin and cell moves) changed no cell on the same
copy. Three of the settings removed the detailed wires of 30 nets
(GRT-1347), which left them open and took the slow corner's hold from
+16.04 to +15.21 ps with 105 ends below their floor.

The stage's own failure checks each stopped it before it saved: a copy that
let clock cells in ("44 failures, first: clock cell
u_queue.read_select[0]... swapped"), a copy without the stop rule (1,202
failures, layout mode at the slow corner -445.2 ps) and a missing constraints
file.

In the release 1.6 flow
-----------------------

The first run on the new tile passed the layout mode, where the swaps are
judged, and failed the stage's own check in func:

.. code-block:: text

   vt_swap: func: 2 ends below their floor {max SS u_walker.g_edge[1].w_value[19]$_DFF_P_/D 9.55 ps, floor 10.00 ps} ...
   Error: vt_swap.tcl, 284 vt_swap: 2 failures, first: func max SS u_walker.g_edge[1].w_value[19]$_DFF_P_/D 9.55 ps, floor 10.00 ps

With scan_en held low in func, the clock gates' arcs give some ends up to
about half a picosecond less setup slack than the layout mode, which frees
the test controls. The swaps are now judged in the layout mode against a
setup floor of 11 ps, and every mode is still checked against 10 ps.

.. list-table:: the release 1.6 tile, r30's build 5
   :header-rows: 1

   * - figure
     - before the stage
     - after it
   * - SLVT, LVT, RVT cells
     - 2,186 (12.9%), 3,194, 11,618
     - 939 (5.5%), 4,014, 12,045
   * - cells swapped
     -
     - 1,247 to LVT, 427 of them on to RVT
   * - leakage at the slow corner
     - 158.9 uW
     - 107.4 uW
   * - func setup, slow corner
     - +19.7 ps
     - +11.0 ps
   * - func hold, fast corner
     - +7.0 ps
     - +7.0 ps
   * - SLVT candidates, clock cells kept out
     - 2,135, 50
     -

The sign-off's leakage at the workload fell from release 1.4's 0.216 mW to
0.136 mW (r30).

Not checked here: the implant layers of the GDS after the swap, which the
sign-off's DRC reads in r30.
