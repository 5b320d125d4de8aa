r34: write data ahead of its address, and the reset copies
==========================================================

Two faults of the RTL, present in both grades, were worked through the sources
of release 1.2 (commit 75ac31f, the 1.05 GHz grade) and of release 1.5 (the
1.15 GHz grade) and mended by ``eco/reset_order_rtl.patch`` (commit ec662d1),
applied after each grade's own patches. The bench runs below are in the
simulator with seed 1, at 0.952 ns and 0.869 ns.

Write data waited for its address
---------------------------------

The master fetched no beat of a burst before the burst's address handshake
(``beat_take`` needed the length queue not empty or ``address_fire``, and the
queue was written on ``address_fire``). AXI4 lets a slave wait for
``axi_wvalid`` before it asserts ``axi_awready``, so such a slave and the
binner each waited for the other. The bench's slave model flagged any write
beat ahead of its address as a fault, so no run could show it.

``eco/reset_order_bench.patch`` lets the slave hold beats that come ahead of
their address, adds a slave mode that gives ``axi_awready`` only in a cycle
with ``axi_awvalid`` and ``axi_wvalid`` both high, and runs the fault's input
(a ring at page 0x7300 of 2 pages, an 8 x 8 screen, one primitive over bins 0
to 3 of row 0) at the start of the ``axi`` run, then 300 primitives more. On
the sources without the RTL patch it stops in both grades:

.. code-block:: text

   BENCH FAIL: data_first: record not written in 100 fabric cycles: awvalid 1 wvalid 0, address offered in cycle 18, data in cycle -1, address taken in cycle -1

With the patch the address is offered in fabric cycle 18 after the primitive,
the first beat in cycle 19, the address is taken in cycle 19 and the record of
6 beats at 0x7300000 is written by cycle 25 (16, 17, 17 and 23 at 1.15 GHz).
The ``fabric_reset`` run now ends with a fabric reset while the 6 beats of the
burst at 0x7800320 have been taken ahead of their address, then a core reset
alone, in the same mode. The burst is issued again in full and first after
the release, and the scoreboard finds every word right.

Two limits of the sign-off shaped the bench. Its design check refuses a bench
that reaches inside the design (``bench/inside``), so a first version's checkers
bound into the AXI master and the FIFO (on ``address_lead`` and the commit) were
taken out, and the checks stay at the ports. It takes at most 12 bench runs
(``bench/runs: 13 runs (at most 12)``), and the 1.15 GHz grade already has 12,
so the new phases go into the ``axi`` and ``fabric_reset`` runs and run alone
only as ``make data-first`` and ``make data-first-bad``.

A weakness: in the slave mode of the fault's input an address is always taken
no later than its burst's first beat, so data strictly ahead of its address
comes from the ``axi`` run's random ready (up to 4 beats ahead) and from the
reset phase, where the slave holds ``axi_awready`` low on purpose. A slave in
that mode that holds ``axi_awready`` low for a whole burst would deadlock any
master, so the phase holds it low only before its reset.

Kept pointers split by a reset alone
------------------------------------

The synchroniser's output falls between edges and selected the next value of
the CDC FIFO's ``header_write``, ``header_write_gray`` and ``beat_commit``, and
enabled ``header_done``, ``header_done_gray`` and ``beat_done`` through
``axi_wvalid``, which the fabric reset gates. A zero-delay simulation cannot
show an assertion inside a flop's window, so ``scripts/check_reset_cones.py``
checks the structure instead: it follows each reset's asynchronous assertion
through combinational cells and asynchronous clears and fails any register of
the other domain (R1, R2), of the FIFO (R3) or of the AXI master (R4) that it
reaches, the enables of clock gates included. On the synthesized tops of
release 1.2 and release 1.5:

.. code-block:: text

   FAIL check_reset_cones before R1: 1 of 395 registers reached: u_cdc_fifo.u_core_state_sync.sample
   FAIL check_reset_cones before R2: 1 of 7508 registers reached: u_cdc_fifo.u_fabric_state_sync.sample
   FAIL check_reset_cones before R3: 77 of 4497 registers reached: u_cdc_fifo.beat_commit, u_cdc_fifo.beat_done, ...
   FAIL check_reset_cones before R4: 281 of 353 registers reached: u_axi_master.address_valid, u_axi_master.data, ...
   FAIL check_reset_cones before_1150 R3: 77 of 4497 registers reached: u_cdc_fifo.beat_commit, ...
   FAIL check_reset_cones before_1150 R4: 282 of 354 registers reached: u_axi_master.address_valid, ...

R3 names all six kept pointers. The patch registers each synchroniser's output
twice (``core_edge_n``, ``fabric_edge_n``), gives the FIFO and the master
these copies, keeps the gate on the AXI valid and ready outputs only, and
commits a burst two fabric edges after its completion, dropped if the copy
shows the reset asserted at the completion's edge. The mended synthesized top
of the 1.05 GHz grade passes with 403, 7,510, 4,499 and 357 registers checked
by R1 to R4, and its routed top with 404, 7,511, 4,500 and 358. Eight small
netlists in ``tests/cases/reset_cones/`` fail each rule, and two edits of the
routed netlist (the fabric synchroniser's output on ``header_done[0]``'s D, and
on the master's data clock gate) failed R3 and R4 as they must.

The copies add two edges to the FIFO's and the master's release: after a
fabric reset ``axi_awvalid`` rises after the fifth fabric edge from the port's
release, not the third, and the first burst is taken 6 cycles after it with
``axi_awready`` high, not 4. ``eco/reset_order_bench_1150.patch`` moves release
1.5's check of those two figures. The first packet after a core reset is
taken 3 cycles after the release.

Bench figures
-------------

Every bench run of both grades passes on the patched sources (sign-off bench
of ``vsb_top`` and ``vsb_top_1150``, 11 and 12 runs).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.05 GHz
     - 1.15 GHz
   * - bin tests per 1000 core cycles, workload
     - 1000
     - 1000
   * - primitives per 1000 core cycles, small
     - 1000
     - 1000
   * - the same, responses 50 fabric cycles late
     - 1000
     - 1000
   * - the same, responses 44 and 90 cycles late
     - not run
     - 1000 and 1000
   * - ``data_first`` on the sources without the RTL patch
     - fails as above
     - fails as above

Not checked: a timed simulation with the assertion inside a flop's window,
which the structural check stands in for; seeds other than 1.
