r03: first placed top
=====================

The top was floorplanned on the placed depth-7 tile's abstract: a die of
350.784 x 219.240 um (1.600:1), tiles at x = 12.096 + 77.328 k um with
8.064 um channels, a 60 um spine holding the sixteen banks, and fences for
the stream input (west end), the input decode (middle) and the CDC FIFO with
the AXI master (east margin).

The first placement, before the fences, had the FIFO spread among column 3's
banks and a global-route overflow of 277,000. Fencing the FIFO and the AXI
master in the east margin took it to 1,545, tightest at tile 3's north-east
corner (216%). Three constraint faults showed in the first timing:

.. list-table::
   :header-rows: 1

   * - case
     - slack
     - cause and fix
   * - ``core_rst_n`` to synchronous resets through the reset synchroniser
     - -43 to -309 ps
     - synthesis merged the bypass mux into a gate with a consensus term, so
       holding ``test_mode`` low did not cut the port's arc; outside shift the
       port's arcs into that logic are disabled
   * - ``core_rst_n`` to ``prim_ready``
     - -60 ps
     - the asynchronous assertion path; bounded as an asynchronous input
   * - lockup latch to a scan input across the domains
     - -163 ps
     - timed as a synchronous cross-clock path in func; given the crossing
       treatment outside shift and timed in shift

After the fixes, func and mbist reach -6.6 ps (TNS -12.1 ps) on
``u_stream_in.out_data`` to ``u_input.credit_count``, within the 5% of the
period allowed at placement, and shift +276 ps. Hold is +16.8 ps with ideal
clocks. The twelve chains hold 660 to 662 flops; chain 11 carries the fabric
flops between two lockup latches.

Open: the overflow, and an unconstrained endpoint in mbist mode found by the
stage check (make top-place stops on it), both taken up in the routing stages.
