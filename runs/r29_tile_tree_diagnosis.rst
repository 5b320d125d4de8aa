r29: the 1.15 GHz tile's clock tree and leakage, before release 1.6
=====================================================================

Release 1.4's tile of the 1.15 GHz grade drew 4.018 mW at the workload against
release 1.3's 3.658 mW, and its tree had 296 buffers against 146. The tree was
built again on release 1.4's placed tile (``build/1150/vsb_tile/placed.odb``,
the same for every trial) by ``scripts/tree_trial.tcl``, which builds the tree
with the flow's root, buffer list and skew limit and the options of the trial,
then reports the tree, its latency at the slow corner and the clock power. The
clock power here is the timer's own estimate at the slow corner on placement
parasitics with default activity, so it reads higher than the sign-off's
figure (1.40 mW for release 1.4's tree against the sign-off's 1.243 mW). The
trials compare with each other, and the sign-off figures of the layouts are in
r30. Commit of the script: that of this record.

Cause
-----

The 16 spare flops stand in eight islands, apart from the logic's registers.
With them on the tree, the builder's clusters held 11 to 25 sinks, and cutting
their clocks alone took the tree from 296 to 179 buffers. The builder also
clusters the remaining sinks by their slack, which keeps its clusters at 20 to
25 sinks: with the same cut, a tree clustered by slack and asked for 40 sinks
in 60 um came to 240 buffers, and one clustered by place alone to 188. The
largest clusters need a slew aim of their own: the builder aims at about 38 ps
at the registers at the slow corner, below the sign-off's limit of 60 ps, and
with an aim of 60 ps and clusters of up to 48 sinks in 80 um it built 155
buffers.

Of the tile's 3,962 sinks only 284 are ungated (16 of them the spare flops),
and the 20 clock gates drive the rest. The ungated leaves lie in the northern
half of the tile, so the four southern islands' flops join a leaf 22 to 39 um
from its nearest register (r30).

.. list-table:: trees on release 1.4's placement (slow corner, placement parasitics)
   :header-rows: 1

   * - trial
     - spare flops
     - clusters
     - buffers
     - leaves
     - latency (ps)
     - skew (ps)
     - clock power (mW, estimate)
   * - release 1.4's tree
     - on the tree
     - by slack
     - 296
     - 236
     - 200.7 to 207.6
     - 6.9
     - 1.40
   * - spares cut
     - after the tree
     - by slack
     - 179
     - 154
     - 188.4 to 198.2
     - 9.8
     - 1.16
   * - spares cut, by place
     - after the tree
     - by place
     - 188
     - 161
     - 194.5 to 203.8
     - 9.3
     - 1.19
   * - 40 sinks in 60 um, by slack, 60 ps aim
     - after the tree
     - by slack
     - 240
     - 186
     - 194.6 to 205.3
     - 10.8
     - 1.22
   * - 40 sinks in 50 um, by place
     - after the tree
     - by place
     - 223
     - 192
     - 194.9 to 203.8
     - 8.9
     - 1.12
   * - 40 sinks in 60 um, by place, 60 ps aim
     - after the tree
     - by place
     - 170
     - 128
     - 192.7 to 211.4
     - 18.7
     - 1.12
   * - 48 sinks in 80 um, by place, 60 ps aim
     - after the tree
     - by place
     - 155
     - 131
     - 185.5 to 202.6
     - 17.2
     - 1.07
   * - 64 sinks in 100 um on BUFx16f leaves, by place, 60 ps aim
     - after the tree
     - by place
     - 135
     - 105
     - 188.3 to 208.1
     - 19.7
     - 1.11

Smaller clusters than the builder's own (32 sinks in 10 um gave 559 buffers,
48 in 14 um gave 436) cost more, and leaves of BUFx16f alone save buffers but
not power. The builder's skew figure here is its own before repair; every
trial passed its limit of 25 ps.

Leakage
-------

From release 1.4's sign-off power table at the workload (slow corner, 100 C):

.. list-table::
   :header-rows: 1

   * - threshold
     - cells
     - leakage (mW)
     - share of leakage
   * - SLVT
     - 2,208
     - 0.145
     - 67%
   * - LVT
     - 2,917
     - 0.045
     - 21%
   * - RVT
     - 12,476
     - 0.026
     - 12%

An SLVT cell leaks about 65 nW at the slow corner, an LVT cell 16 nW and an
RVT cell 2 nW, so every SLVT cell that keeps its slack as RVT saves about
63 nW. The clock tree holds most of release 1.4's gain over release 1.3, and
the swap can take up to about 0.14 mW more.

Release 1.3's tile by part
--------------------------

Release 1.3's records give its tile's power and clock power but not the other
parts, so its commit (210fb56) was built again on the same machine in a
checkout of its own (``make GRADE=1150 build/1150/vsb_tile/final.def``) and
judged by ``signoff run signoff/vsb_tile_1150.toml --only power``. Its power
came out at r23's 3.658 mW and its clock power at 0.871 mW.

.. list-table:: the tile at the workload, slow corner
   :header-rows: 1

   * - part
     - release 1.3 (210fb56, rebuilt)
     - release 1.4 (r28)
   * - power
     - 3.658 mW
     - 4.018 mW
   * - internal
     - 2.455 mW
     - 2.768 mW
   * - switching
     - 0.972 mW
     - 1.033 mW
   * - leakage
     - 0.232 mW
     - 0.216 mW
   * - clock, of the above
     - 0.871 mW
     - 1.242 mW

Fixes taken into the first layout
---------------------------------

- The spare flops' clocks are cut before the tree and each joins the ungated
  leaf with a register nearest to it after the tree
  (``flow/tile_power/spare_clocks.tcl``).
- The tree clusters by place, up to 48 sinks in 80 um, with a slew aim of
  60 ps at the registers (``flow/tile_power/cts.tcl``).
- The routed tile's SLVT cells go to RVT or LVT where their paths keep their
  slack (``flow/tile/vt_swap.tcl``).

Not checked here: the trees' power at the workload's activity, which only the
sign-off runs of the layouts give, and the trees after timing repair.
