ECO of run base, second round
=============================

Run ``eco2`` is the ECO stage again on the routed database of run ``base``
(``make final`` at ``86e8317``, 12 threads on cores 0 to 11). Three things
changed against run ``eco``:

- The ECO's sessions set the flow's dont-use list, which run ``eco`` lacked,
  so its hold repair no longer takes ``HB4xp67`` cells.
- The detailed route removes every signal wire first and routes each net
  again along its global route. The route that kept the old wires stopped on
  ``DRT-1231`` in runs ``base`` and ``eco`` after 15 to 40 minutes.
- The repair aims at 20 ps of setup and 15 ps of hold margin instead of 5 ps,
  because the route of every net moved the worst paths of run ``eco`` by up
  to 27 ps against the repair's view.

Stages
------

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - Clock tree edits
     - The same lane gate moves as in run ``eco`` (lanes 0 and 3 to 7), 7
       slew buffers on clock pins
   * - Repair
     - 122 buffers and 9 resized cells for slew, 74 resized cells and 14
       buffers for setup (-35.8 to +22.4 ps on its own view), 830 hold
       buffers (+1.2% area) to +15.0 ps
   * - Detailed route
     - 69 minutes, 73,116 wires removed first, 0 violations after 5
       iterations, 749,884 um of wire
   * - Fill, final report, GDS
     - 4 minutes

Sign-off
--------

``signoff run --only slack,clocks`` on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``eco``
     - Run ``eco2``
   * - Setup, SS (func)
     - -22.1 ps, 43 endpoints, -0.220 ns
     - -26.0 ps, 14 endpoints, -0.123 ns
   * - Hold, SS
     - -24.7 ps, 57 endpoints
     - -5.9 ps, 56 endpoints
   * - Hold, TT
     - -19.7 ps, 1 endpoint
     - -5.0 ps, 1 endpoint
   * - Hold, FF
     - -20.5 ps, 6 endpoints
     - -9.6 ps, 3 endpoints
   * - Port-register skew, SS / TT / FF
     - 93.1 / 68.4 / 55.4 ps, 5 / 3 / 2 registers over
     - 93.7 / 68.7 / 55.5 ps, 5 / 3 / 2 registers over
   * - ``check-final``
     - 4 chains trace short
     - passes (16 chains, 885 flops on each ``clk`` chain)

.. code-block:: text

   fail setup/func/SS: -0.025985 ns (at least 0), u_normalizer/out_antenna[1]$_DFF_P_/QN
        to u_write_queue/g_entry[1].data_q[939]$_DFF_P_/D; 14 of 28260 endpoints miss
   fail hold/func/SS: -0.005873 ns (at least 0), g_bank[6].u_bank/u_sram/u_macro/rd_out[62]
        to g_bank[6].u_bank/capture_data[62]$_DFF_P_/D; 56 of 28260 endpoints miss
   fail hold/func/FF: -0.009646 ns (at least 0), scan_in[9] to g_carry[6].carry_q[88]$_DFF_P_/SI

The port registers over the skew limit are the same scan-chain ends as in
run ``eco`` (``g_bank[7].u_bank/write_data_q[108]`` at SS,
``g_carry[6].carry_q[88]`` at TT and FF), which the clock edits did not yet
cover.

The larger margins brought the hold misses down to the macro-to-capture
paths of bank 6 at SS, which the repair does not see (the macro's timing
views are typical only), and the first flop of chain 9, which is late
against the port budget's mean latency. Setup is worse at its worst point
but has a third of the endpoints. The repair's view of its own result
(+22.4 ps) and the routed database (-26.0 ps) differ by 48 ps, so a route of
every net costs about as much as the repair gains. The full sign-off was not
run on this database, because the RTL changed for power before it could
be (``runs/index.rst``); every figure of the README still comes from run
``eco``.
