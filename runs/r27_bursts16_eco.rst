r27: sixteen bursts waiting, a metal-only ECO on the 1.15 GHz grade's top
=========================================================================

Release 1.5 raises the AXI master's limit of bursts waiting for write responses
from 8 to 16 in the 1.15 GHz grade, with spare cells of release 1.4's routed top.
The start is release 1.4's top of the grade as make rebuilds it on this machine
(``build/1150/vsb_top/final.odb``, from the committed scripts of release 1.4). The
ECO stage is ``flow/top/eco_outstanding.tcl``, and these runs used eight threads
for the layout steps.

Gate mapping
------------

In release 1.4's netlist the count's four registers have QN only, and synthesis
merged the old limit term (count not 8) into the take's own gate, an OA332, as
its OR group on B1 to B3: a NAND2 of bits 0 and 1's inverted outputs, an inverter
on bit 2, and bit 3's inverted output. The response handshake is an AND2 of
``axi_bvalid`` and ``axi_bready``, with one inverter, and the take has one
inverter. The reset of bit 0 is an active-high copy of the fabric reset. These
nets make the fifth bit's next state small, because the take can be high only
while the new limit term (the spare flop's QN, q) is high:

.. code-block:: text

   kept = r ? not (q xor all_zero) : not q       the bit without a take
   up   = not r and all_ones                     the bit with a take
   next = not reset and (t ? up : kept)

Written in the fabric islands' cells this is one SDFHx1 and 12 gates (four
NOR2xp33, two NAND2xp5, two OAI22xp5 and two AOI22xp5, one of each used as a
two-input gate with its other inputs on the ties, one XOR2xp5 and one INVx2),
against the 12 to 16 of the plan. A table of every count from 0 to 31 against
every value of the take's inputs, the handshake and the reset (2,048 cases)
gave the patched RTL's fifth bit in each, before any layout work. The take
enters at the last two gates and the handshake at the last three.

First runs of the stage
-----------------------

The release 1.2 ECO's way of routing did not carry over. In this router the end
of the incremental global route removes the wires of every net whose pins
changed, so the nets that only gain a load lost their wires too (the router's
warning is quoted in ``tools/README.rst``). With the global routes held to M2 to M4 but the detailed router free to M7, the
first run ended with no marker, but the changed nets came back with wire on M5
to M7, and one net that the fix does not touch (``net11515``) was moved to make
way, losing wire on M4 and M5. The second run kept the changed nets to M2 to M4
with a net-layer setting of the router and held every other net dont_touch
while the router ran, and the nets that only gain a load were detached over the global route and
attached again, so that the detailed router added their branches to their old
wires. Only the 27 changed nets then differed from the start, but the response
handshake's own wire, which climbs to M5 on its way from its AND gate 30 um
south, was laid anew below M5, so V4 and M5 changed. The third run takes the
handshake from its inverse at the count's adder, whose wire stays on M1 to M3,
and turns it back with the island's INVx2. That is the stage as committed.

.. list-table::
   :header-rows: 1

   * - run
     - nets with changed wire
     - layers of new wire
     - other nets moved
     - markers
   * - 1, detailed route to M7
     - 28
     - M1 to M7
     - ``net11515`` (M4, M5)
     - 0
   * - 2, changed nets held to M2 to M4
     - 27
     - M1 to M4, the handshake's M5 wire lost
     - none
     - 0
   * - 3, handshake through its inverse
     - 27
     - M1 to M4
     - none
     - 0

Timing
------

The stage judges the fix's paths on the global routes before the detailed
route, and again on its own extraction. On the global routes the whole top reads
-33.3 ps setup and +2.3 ps hold, exactly what release 1.4's top reads on the same
estimate without the fix, so the fix moves no worst path there. The figures
below are the layout tool's own, from the third run.

.. list-table::
   :header-rows: 1

   * - path
     - global routes
     - extracted
   * - ``axi_awready`` to the spare flop, setup
     - +317.8 ps
     - +331.5 ps
   * - ``axi_bvalid`` to the spare flop, setup
     - +300.3 ps
     - +306.7 ps
   * - into the spare flop, hold
     - +33.4 ps
     - +28.3 ps
   * - through the take to its loads, worst setup
     - +146.3 ps
     - +158.7 ps
   * - whole top, setup and hold
     - -33.3 and +2.3 ps (release 1.4: the same)
     - +13.5 and +3.8 ps (release 1.4: +13.7 and +4.0)

The sign-off figures of the ECO'd top are in the sign-off section below.

Sign-off
--------

The first sign-off run of ``vsb_top_1150-eco`` on the stage's third layout
passed 30 checks and failed only the record, which had no row for the
configuration yet. The frozen check holds every listed layer and the base:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  goals: cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 27 (at most 27),
         bench_prims_per_kcycle_response90 1000 (at least 950)
   PASS  equiv: 7929 of 7929 registers' next states proved equal to the synthesised netlist
   PASS  rtl: 7929 of 7929 registers' next states proved equal to the RTL
   PASS  ir: drop/VDD 1.8108 % (at most 1.92), drop/VSS 1.751 %

A comparison of the DEF files puts every changed wire and via on M1 to M4 and
V1 to V3 (593 wire segments, 295 vias). The ECO'd top's figures equal release
1.4's wherever the fix does not reach: setup +22.3 ps and hold +6.3 ps in
every mode, 136.5 mW at the workload, the same IR drop. On the sign-off's
parasitics at the slow corner (``scripts/eco_paths.tcl``), ``axi_awready``
reaches the spare flop with +335.9 ps and ``axi_bvalid`` with +310.1 ps. The
take's worst load, the count's adder, lost 16.5 ps to the new branch, from
+178.4 ps on release 1.4's own parasitics to +161.9 ps. The same script on
release 1.4's netlist finds no path into the spare flop and fails, as it must.

Bench and proof
---------------

The bench of the patched sources passes every run on the RTL and, in the
sign-off, on the synthesized and ECO'd netlists. With every response 44 and
90 fabric cycles after its burst's last beat the rate is 1000 primitives per
1000 core cycles, and 16 bursts wait at 90. Responses 100 cycles late give
957 for records that start late in a line and 101 give 949, against about 99
by the rate expression, and at 110 cycles the run gives 894 (963 for records
on 64-byte boundaries), against about 914 by the expression. Release 1.4's
RTL under the same bench gives 548 at 90 cycles with at most 8 waiting.

The review's records for the queue fill (six of 4 beats from a line's start,
one of 7, then one from a line's last beat) reach only 7 bursts accepted
without their last beat:

.. code-block:: text

   axi: with W stalled, 7 bursts accepted without their last beat after 4000 cycles, at most 7
   BENCH FAIL: axi: with W stalled, at most 7 bursts accepted without their last beat and 7 at the end, not 8

The FIFO takes a beat only with room for two more headers, so an eighth burst
can only be the one-beat tail of the record whose seventh burst is pushed.
The ``axi`` run uses records of 5, 5, 4, 4 and 7 beats, which reach 8 after
44 fabric cycles and never more, and the review's records stay in as ``make
queue-fill-review``, which expects the failure above.

``make grade-eco-mutants`` catches seven of its eight mutants. The survivor,
``queue_by_limit`` (the queue's entries and pointers sized by the limit of
16), behaves as the design does, because the FIFO's header slots hold the
queue to 8 live entries. The equivalence checker, asked to prove the mutant's
synthesized netlist equal to the patched RTL after a reset, found no relation
between the registers in 1,007 s and gave no answer. The mutant stays listed
in ``signoff/pending``.

``make grade-eco-proof`` proves the ECO'd netlist equal to the patched RTL
after a reset, with the spares that the fix did not take stripped from the
checker's copy. Release 1.4's proof let the checker choose what each unreset
data register holds once the reset is seen. This one lets them power up as
anything, and it still passes. A proof with the registers paired one to one,
which would cover every value of every register, ends without an answer on
15 registers of the RTL that have no partner in the netlist and that no port
rests on (the first named hold bits 248 to 251 of a 256-bit packet word, which
the interface reserves), as it did on release 1.1's netlist. So the states that no reset
leads to (a count of 17 to 31, for one) rest on the sign-off's equiv and rtl
checks, which pair the registers themselves.
