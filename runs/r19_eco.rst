r19: the burst-end ECO on release 1.1's routed top
==================================================

Release 1.2 ends every write burst at a 128-byte line end or at the record's
last beat. The change was made as a functional ECO on release 1.1's routed top
(the r18 database, built by make from the frozen scripts), with
``flow/top/eco_burst.tcl``, and judged by the ECO's own sign-off
configuration, ``signoff/vsb_top_eco.toml``, against the patched RTL copy
that ``make eco-src`` builds. These runs used eight threads for the layout
steps.

Bench
-----

The patched bench was run first on release 1.1's writer. Every one of its
eleven runs fails, in the project's simulator and in Verilator alike, at the
first burst of the first record:

.. code-block:: text

   BENCH FAIL: workload: burst at 0000010000 of 16 beats runs on past the end of a line at 0000010070, record 0 beat 7 at 1022186
   BENCH FAIL: axi at 1022186: awlen 15 above 7
   BENCH FAIL: axi at 1022186: burst at 0000010000 of 16 beats crosses a 128-byte boundary
   BENCH FAIL: small: burst at 0000400300 of 16 beats runs on past the end of a line at 0000400370, record 12 beat 7 at 852186

On the patched RTL every run passes. The small run gives 1000 primitives per
1000 core cycles with the slave answering at once and 1000 with every
response 50 fabric cycles after the burst's last beat
(``prims_per_kcycle_response50``). The same pass read 963 at 58 cycles and 905
at 60, so the margin above the stated 50 cycles is small. ``make eco-mutants``
catches 13 of 13 mutants of the changed line, release 1.1's own line among
them, each in all eleven runs. The release 1.1 bench lets four of them
through (a line of four or sixteen beats, the upper three bits, release 1.1's
line), and the script then fails.

The ECO
-------

The plan before the first ECO run replaced two cells: the OR4 that decodes a
burst count of 15 and the OA332 burst-end gate, by an OR3 line-end decode and
an AO21, each on the site of the cell that it replaces. Its goals were two
cells added, two removed, none moved or resized, and 13 nets rerouted.

The first run removed the wires of the 14 nets whose pins changed and routed
them again. The detailed router ended with no marker, but it also moved a
neighbouring net, and the record end's net (``net21885``), which lay on M5 and
below in release 1.1, came back over M6 and M7. The sign-off's frozen check,
with M1 to M5 and their cuts listed as held, showed the listed layers to be
the ones held unchanged:

.. code-block:: text

   fail layer/M1: 15 changes: _00373_ (VIA12 gone from 322.353 159.489), ...
   fail layer/M5: 2 changes: _00377_ (VIA45 new at 323.052 159.612), net21885 (VIA45 new at 321.42 155.628)
   fail nets_rerouted: 15 (at most 13)

Held to M5 by the routing layers, the detailed router instead saw 128,161
violations in its first pass and ended with 63,227 markers, with setup at
-76.6 ps. Keeping the wires of the changed nets worked: the incremental global
route marks them, and the detailed router mends each one round its new and
lost pins. Every change then lies on M1 to M4 (with V1 to V3), the neighbour
is untouched, and the router ends with no marker.

The project's proof of that netlist against the patched RTL with registers
paired one to one named one point that differs, the data of
``burst_count[3]``. Synthesis of release 1.1 had set bit 3 as bit 3 or the
carry into it, since at a count of 15 the old burst end cleared the counter.
The patched RTL lets a count of 15 that ends no line wrap to 0. No reachable
state has a count above 7, but the sign-off compares every register's next
state from every value, and its equiv and rtl checks fail on that netlist:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 158 s
           fail registers: 1 of 7905 registers' next states differ from the synthesised netlist: u_writer.burst_count[3]
   FAIL  rtl          5 of 6 items passed, 234 s
           fail registers: 1 of 7905 registers' next states differ from the RTL: u_writer.burst_count[3]

The plan therefore grew before the run that is signed off: an OA31 takes the
keep term away from bit 3's AO32 exactly when bits 3 to 0 are all ones, and
goes onto the nearest run of fill cells beside that gate, whose eight fill
cells give way. The goals became three cells added, two removed and 17 nets
rerouted. The new net first had the name of the new cell, which stops the
sign-off's netlist reader, and was renamed.

The paired proof itself does not finish: 15 dead registers of the RTL
(``prim_data`` bits 248 to 252 at three stages) have no partner in the
netlist, and it stops with the same verdict on release 1.1's netlist against
release 1.1's RTL. The project's proof (``make eco-proof``) therefore runs
from the reset, with the unreset data registers picked after it, and passes
in about two minutes. The register-by-register comparison over every value is
the sign-off's equiv and rtl checks.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells removed
     - 2: ``_30410_`` (OR4x1), ``_30411_`` (OA332x1)
   * - cells added
     - 3: ``u_writer.eco_line_end`` (OR3x1), ``u_writer.eco_burst_end``
       (AO21x2), ``u_writer.eco_keep_top`` (OA31x2); fill: 8 removed, 4
       added
   * - cells rewired
     - ``_30475_`` (AO32x1, bit 3), A1 and B1 to the new keep term
   * - cells moved or resized
     - none
   * - nets with changed pins
     - 16 (14 existing, 2 new), and the decode's net, which goes
   * - layers changed
     - M1 to M4, V1 to V3
   * - router markers
     - 0

The sign-off figures of the ECO'd top against release 1.1 are in r20, which
is the run that release 1.2 rests on.
