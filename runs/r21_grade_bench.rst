r21: the 1.15 GHz grade's bench run
===================================

The 1.15 GHz grade keeps release 1.2's bench and adds one run, ``late_start``,
in ``grade/bench.patch``, which make applies after release 1.2's patches to
the grade's copy of the sources (``build/1150/src``). Its design files give
the core clock 0.869 ns, so every sign-off bench run of the grade is made at
the grade's clock ratio. The runs below were made in the project's simulator
with seed 1 from commit dc2beaf, and the small-run figures at 0.833 ns in the
same way. The run's time in Verilator is 0.8 s, and all twelve runs take
3.8 s.

The run
-------

The run has four phases, with records starting at beats 0, 5, 6 and 7 of a
128-byte line. Each phase sets the ring again and sends a lead-in record of
start + 8 beats, then 48 batches of 64 small primitives whose 44-beat records
alternate between the start beat and four beats later. The slave answers
every burst exactly ``+response_delay`` fabric cycles (default 44) after its
last beat, and a monitor fails the run if any response comes at another
delay. ``FIGURE prims_per_kcycle_response<N>`` is the lowest rate of the four
phases, each taken over its last 16 batches, because from an empty output path
a shortfall of a few percent takes over 20 batches to hold back the input. The
run fails under 950.

.. list-table::
   :header-rows: 1

   * - core period
     - response delay
     - by start beat 0, 5, 6 and 7
     - figure
     - result
   * - 0.869 ns
     - 44
     - 1000, 978, 978, 978
     - 978
     - BENCH PASS
   * - 0.869 ns
     - 50 (bad input)
     - 957, 913, 913, 913
     - 913
     - BENCH FAIL
   * - 0.869 ns
     - 52
     - 937, 884, 886, 884
     - 884
     - BENCH FAIL
   * - 0.952 ns
     - 50
     - 1000 at each start
     - 1000
     - BENCH PASS

The bad input fails as it must (``make late-start-bad``):

.. code-block:: text

   FIGURE prims_per_kcycle_response50 913
   BENCH FAIL: late_start: 913 primitives per 1000 cycles with responses 50 cycles late, fewer than 950 at 11870045

The last row checks the bound that release 1.2 states, 50 fabric cycles at
1.05 GHz, on records that start in the last three beats of a line, which the
small run does not reach. It holds, also over 128 batches from beat 5
(``make late-start-1050``, in CI).

The run's own checks were each seen to fail once on a throw-away edit of a
copy: a slave that answered some bursts a cycle late (``responses 44 to 45
cycles after their bursts' last beats, not 44``) and a lead-in record one
beat short (``records from beat 0 of a line end at ring beat 2119, expected
2120``). On release 1.1's writer the run fails at the first burst on the line
rule (``awlen 15 above 7``).

Findings
--------

Over 128 batches of late-start records at 0.869 ns the rate falls with the
response delay as follows.

.. list-table::
   :header-rows: 1

   * - delay (fabric cycles)
     - 42
     - 43
     - 44
     - 45
     - 46
     - 47
   * - primitives per 1000 core cycles
     - 1000
     - 989
     - 978
     - 968
     - 957
     - 947

Full rate ends between 42 and 43 cycles, where the expression
8 L / (L + d + 3) puts the edge at 45, so a burst holds its place about two
to three fabric cycles longer than the expression counts. The goal of 950
still holds at 44 and is first missed at 47.

The small run's records all start on 64-byte boundaries. At 0.869 ns with
responses 50 cycles late it reports 983, but its phases of four batches end
before the output path fills. The same records over 128 batches settle at 957,
so the grade's ``prims_per_kcycle_response50`` goal of 950 is met with little
margin, and the short run overstates it.

At 0.833 ns (1.2 GHz) the small run gives ``prims_per_kcycle`` 1000 and
``prims_per_kcycle_response50`` 901, and fails its own check of 950:

.. code-block:: text

   BENCH FAIL: small: 901 primitives per 1000 cycles with responses 50 cycles late, fewer than 950 at 2907107

A grade at 1.2 GHz, or the 50-cycle bound at 1.15 GHz, would need a larger
limit of bursts in flight, a change of function and interface, so the grade
is 1.15 GHz with a response bound of 44 fabric cycles.

Every existing run passes at 0.869 ns with the patch and prints what it
prints without it: ``bin_tests_per_kcycle`` 1000 in the workload run,
``prims_per_kcycle`` 1000 and ``prims_per_kcycle_response50`` 983 in the small
run.
