r25: the 1.15 GHz tile's drop at its clock roots
================================================

Release 1.3's tile of the 1.15 GHz grade passed its IR check with almost no
margin. The sign-off's power and IR checks
(``signoff run signoff/vsb_tile_1150.toml --only power,ir``) were run again on
release 1.3's layout, whose node voltages matched r23's:

.. code-block:: text

   drop/VDD 0.47825 % (at most 0.48), 3.01 mV at clkbuf_0__03963_ (24.84, 62.37)
   drop/VSS 0.35159 % (at most 0.48), 2.21 mV at clkbuf_0__03965_ (26.082, 62.64)

Cause
-----

The hot spot lies about 10.6 um west and 6.8 um south of the clock pin
(35.58, 69.13), at the depth block's three clock gates
(``u_depth.u_write_gate``, ``u_older_gate`` and ``u_oldest_gate``, from
x = 23.5 to 24.6 um at y = 61.6 to 62.4 um). The tree had put the BUFx16f
root of each gated tree beside its gate, and four BUFx12f with them, two
leaves of those trees and two that each drive one gate. From the power
check's instance table:

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
     - power (uW)
   * - ``clkbuf_0__03963_`` (BUFx16f, 64 write-data flops)
     - 24.25, 62.10
     - 23.3
   * - ``clkbuf_leaf_1__03964_``, ``clkbuf_leaf_1__03965_`` (BUFx12f)
     - beside them
     - 11.7, 11.5
   * - ``clkbuf_0__03965_``, ``clkbuf_0__03964_`` (BUFx16f)
     - 25.49, 62.37 and 24.84, 62.64
     - 10.7, 10.5
   * - ``clkbuf_leaf_5_core_clk``, ``clkbuf_leaf_6_core_clk`` (BUFx12f)
     - beside them
     - 6.4 each

That is about 95 uW in 4 x 2 um. Rows 62.10 (N) and 62.37 (FS) share the VDD
rail at y = 62.37 um, between the M5 straps at x = 23.172 and 28.572 um, and
that one rail segment fed about 50 uW where no other in the tile feeds more
than 31. Of the 3.0 mV, about 0.6 mV fell in the M6 to M5 via at
(23.172, 61.072) with 102 uA, 0.35 mV along M5 to the rail, 0.7 mV in the via
stacks down to the rail (35.6 and 47.7 uA), and 1.3 mV along the M1 and M2
rail. The 1.05 GHz grade's tree had put the same roots on three different
rails.

Fix
---

The grid was left as it is: the cluster's place is known only once the tree
is built, so a local strap at the clock entry would miss it, and a denser M5
over the whole tile would change the grade's grid. The tree stage of the
1.15 GHz grade pads the root of the clock and of every gated tree (21 cells,
found as the loads of ``core_clk`` and of each clock gate's output) by 25
sites on either side, a quarter of the M5 strap pitch, so that two roots in
one row stand at least half a pitch apart and draw from different straps
(``flow/tile/cts.tcl``). The tree stage alone was run at 14, 25 and 50 sites
first: 14 barely moved the roots (the segment from 50.5 to 46.7 uW), 25 moved
``clkbuf_0__03963_`` two rows down and left no segment above 31 uW, and 50
moved more cells for nothing more.

Results
-------

.. list-table::
   :header-rows: 1

   * - tile at 1.15 GHz, sign-off
     - release 1.3 (r23)
     - padding, release 1.3's placement
     - spares, no padding (r24)
     - spares and padding
   * - IR, VDD, workload
     - 0.478% at ``clkbuf_0__03963_``
     - 0.300% at ``clkbuf_leaf_3__03960_`` (19.5, 14.9)
     - 0.329% at ``clkbuf_0__03964_`` (25.4, 62.4)
     - 0.293% at ``clkbuf_leaf_4__03961_`` (47.3, 63.5)
   * - IR, VSS, workload
     - 0.352% at ``clkbuf_0__03965_``
     - 0.310% at ``clkbuf_leaf_3__03960_``
     - 0.297% at ``_15546_`` (37.1, 59.4)
     - 0.291% at ``_15546_`` (37.2, 59.4)
   * - setup, hold
     - +27.6 ps, +9.0 ps
     - +23.8 ps, +9.5 ps
     - +27.4 ps, +7.4 ps
     - +18.5 ps, +6.5 ps
   * - workload power
     - 3.658 mW
     - 3.664 mW
     - 3.996 mW
     - 4.018 mW

Both rails are now under the release's aim of 0.456%, 5% under the 0.48%
share, and the worst node is no longer at the roots. The spares' tree of r24
had spread the roots by chance (0.329%); the padding keeps them apart
whatever the tree does. The placed tile is the same as without padding
(60.8%), since the padding acts from the tree on. The 1.05 GHz tile's DEF
files came out the same with the changed script.

Weak points: the padding acts along a row only, so two roots in adjacent rows
can still share a rail (``clkbuf_0__03964_`` and ``clkbuf_0__03965_`` did, on
release 1.3's placement, 1.8 um apart and one beside a strap). The tile's
setup fell by 9 ps with the padding and the spares together, to +18.5 ps on a
coverage path (``u_coverage.e1_b[1]`` to ``u_coverage.e2_inside[1]``), and its
hold is +6.5 ps at the fast corner on a scan link in the depth block
(``u_depth.oldest_word[5]`` to ``u_depth.older_word[4]``); both stay met.

Maps
----

``scripts/ir_map.py`` drew the tile's drop from the sign-off's node voltages
before the fix, in release 1.3 (r23, 210fb56), and after it, in release 1.4
(r26, 01acc26), whose tile has both the padding and the spares:

.. image:: ../doc/ir_1150/release_1.3/tile_ir.png
   :width: 48%
   :alt: the tile's drop in release 1.3

.. image:: ../doc/ir_1150/tile_ir.png
   :width: 48%
   :alt: the tile's drop in release 1.4

