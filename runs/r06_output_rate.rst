r06: output path rate
=====================

The small-primitive run gave 761 primitives per 1000 core cycles against the
950 required. With every bin hidden (records of the mask alone) it gave 1000
at queue depths 4, 6 and 7, so the tiles, the walker and the credit loop held
the rate, and the loss was in the output path. Records of 44 beats (80
occupied bins a batch) left at 0.64 beat per fabric cycle with an
always-ready slave, where 0.90 is needed (44 beats in the 48.7 fabric cycles
that 64 core cycles take).

Each direction of the CDC FIFO moved a 16-beat commit across the clocks one
beat a cycle, because a Gray pointer may change one bit at a time. The fabric
side idled while the published beat pointer stepped towards the committed
one, and the core saw freed space 16 fabric cycles late, with the 32-beat
FIFO full all the while:

.. code-block:: text

   F 819 hv=0 ... pubf=9    F 824 pubf=16    F 829 pubf=23   AXI idle while the pointer steps
   burst at fabric cycle 831: 0000400880, 16 beats
   burst at fabric cycle 847: 0000400980, 16 beats
   burst at fabric cycle 876: 0000400a80, 12 beats
   burst at fabric cycle 895: 0000400b40, 16 beats          64 fabric cycles per record

Only the header pointers cross now, each moving once a burst. A visible
header's beats are already stored, so the fabric side offers it at once and
reserves its beats; the core frees a completed burst's beats from its own
header storage. The AXI master fetches a burst's first beat as its address is
accepted. No storage was added, and 38 flops and four synchronisers went.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - small run, primitives per kcycle (depth 7)
     - 761
     - 1000
   * - small run at queue depth 4
     - 761
     - 1000
   * - output rate, 44-beat records always offered
     - 0.637 beat per fabric cycle
     - 0.919
   * - workload, bin tests per tile per kcycle
     - 1000
     - 1000

Every bench run passes on the new RTL, and a scratch bench of the writer,
FIFO and master with each reset alone in mid-burst and both together passed
for four seeds at three slave readiness levels. The same change reset the
AXI master's last-beat register, which the four-state check had found
unknown after reset. Not yet judged on the new RTL: layout timing and the
sign-off crossings check.
