r09: hold repair at the top
===========================

r07 put 11,647 hold buffers into the top, so that it placed 51,006 cells
against 23,894 at synthesis. The hold ends were counted at the fast corner
after the clock tree and before any repair, by what launches and what
captures them (``report_hold_classes`` in the tree stage's log), with the
delay that each class lacks below the 5 ps margin.

.. list-table::
   :header-rows: 1

   * - class
     - banks on the register tree, chains by place
     - banks ahead by 60 ps, chains by place
     - banks ahead by 60 ps, chains by clock gate
   * - banks, from the tiles
     - 242 ends, 938 ps
     - none
     - none
   * - banks, from the BIST collars
     - 13 ends, 37 ps
     - none
     - none
   * - input port ``prim_data``
     - 505 ends, 15,740 ps
     - 498 ends, 9,498 ps
     - 447 ends, 11,192 ps
   * - scan shift, across clock gates
     - 868 ends, 2,704 ps
     - 925 ends, 3,172 ps
     - 10 ends, 132 ps
   * - scan shift, behind one clock gate
     - none
     - 2 ends, 10 ps
     - 10 ends, 39 ps
   * - other
     - 3 ends
     - 9 ends
     - 12 ends
   * - total
     - 1,630
     - 1,434
     - 479

The first two columns are trial runs of the tree stage on the placement of
commit fcb772a, the third the tree stage of the build of commit 6180b45.

Causes and fixes
----------------

Banks. The macros ask for 50 ps of hold at every corner, and the tree had
clocked each column's banks 15 to 20 ps after the tile's port registers. The
banks are now left off the tree while it is built and hung on it afterwards,
each through a buffer of its own, at the tree point whose arrival comes
nearest 60 ps ahead of the mean of the top's flops at the slow corner
(``flow/top/bank_clocks.tcl``). The write paths pay the 60 ps from their
setup slack and the read paths gain it. The collars stay on the register
tree: their writes into the banks gain the offset on hold, and their compare
registers gain it on setup. No bank end is left under the margin.

Scan shift. Of the 927 shift ends under the margin, 925 joined two flops
behind different clock gates. The early and late derates of two branches
that part at the root differ by some 20 ps, more than a link's clock-to-output
covers. The top's chains now visit the flops of one clock gate together
(``flow/top/scan_stitch.tcl``), which left 20 shift ends.

``prim_data``. The specification gives the primitive port a minimum input
delay of zero from the mean clock arrival, and each of its 256 bits is
captured twice, in the data and the skid register. These flops need their hold
time, the 8 ps of uncertainty and the margin after the mean, some 25 ps on
each path. Clocking them earlier would move the same need to the 256-bit path
behind them and take them outside the sign-off's limit on port registers about the mean
clock arrival (5% of the period or 30 ps on this kit), so no clock change
removes it. Hold repair puts the
kit's delay cells there, which give up to three times a buffer's delay for
their area; the flow's other steps still keep to the buffers.

Hold repair itself. On global routes the stock hold repair put 1,636 cells on
39 failing ends, because it also pads ends that already meet its margin. The
flow's hold repair now pads only the ends under the margin (44 cells on the
same routes). Setup repair on global routes had sized every cell together
before detailed routing and put in 9,773 buffers for 81 failing ends, which
overflowed global routing (GRT-0232); it now changes only the cells of
failing paths. The port budgets count from the mean clock arrival, which
moves once the tree has wires, so the constraints are read again on the global
routes and after extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r07 (df3cc8d)
     - this run (6180b45)
   * - hold cells after the tree
     - 7,147
     - 780
   * - hold cells on global routes
     - 3,172
     - 77
   * - hold cells in the ECO
     - 1,329
     - 0
   * - hold cells in all
     - 11,647
     - 857
   * - hold, fast corner, extracted
     - +9.1 ps
     - +6.5 ps
   * - banks ahead of the flops' mean, slow corner
     - about 15 ps behind
     - 50.5 to 71.3 ps

The banks' offset at the fast corner is 9.0 to 30.5 ps, because the tree
points that the offset is chosen from scale with the corner less than the
leaves do. The offset is reported on its own by the clock tree check,
beside the flops' insertion and skew.

That run's detailed routing left 66 markers in the gaps between the banks at
the middle of the spine, where the hold rows used to keep the bank pin edges
free. It was not signed off. The next run widens those gaps.
