ECO trial on run reset: a route of the changed nets with retries
================================================================

Run ``reset`` ended with small misses and no ECO round (runs, Run reset).
This trial took its routed database through one ECO round with a route of
only the changed nets, and the flow's retry on pins without access points
(DRT-1231): each retry removes the wires of every signal net of the cells
whose pins stopped the router, and routes again from the placed database.
``ECO_ROUNDS=1 ECO_ROUTE_ALL=0 JOBS=8 make signoff-record FLOW_CPUS=0-11
FLOW_THREADS=12`` ran at ``087a29e`` in a clean clone whose build folder was
a copy of run ``reset``'s, so the stages through detailed routing were kept
by their stamps and the ECO stage was built (``ECO_ROUTE_ATTEMPTS`` at its
default of 3).

Repair
------

``5_2_eco_1_clocks.log`` and ``5_2_eco_1_repair.log``:

::

   eco: clk minus ctrl_clk mean latency -19.4 ps at SS, -5.4 ps at FF
   eco: ctrl_clk root step 1, clk minus ctrl_clk 5.0 ps at SS, 8.8 ps at FF
   eco: round 1, 17 clock tree edits
   eco: round 1 before repair, setup -39.4 ps, hold -9.7 ps
   [INFO RSZ-0034] Found 106 slew violations.
   [INFO RSZ-0038] Inserted 181 buffers in 105 nets.
   [INFO RSZ-0094] Found 294 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: round 1 after repair, setup 10.0 ps, hold 5.5 ps on the global routes of new nets
   eco: 2320 unchanged cells beside them
   eco: 249 cells new, moved or resized, 328 nets rewired, 0 wires removed for routing again
   eco: 4391 signal nets of those cells removed for routing again

The extraction before the round read -8.3 ps setup at SS and -9.7 ps hold at
FF, as sign-off did. Fourteen of the clock edits are slew buffers on clock
leaves (bank 1 capture, write-queue slices, the ingest data gate and the
register leaves of ``clk``); with them and the ``ctrl_clk`` root
step, setup read -39.4 ps before the repair, which then reached +10.0 ps in
its view.

Route of the changed nets
-------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Passes
     - Stopped on (DRT-1231)
     - Time
   * - 1
     - stopped in pass 0
     - ``u_normalizer/g_row_user[6].data_q[46]`` scan enable
     - 9 min
   * - 2
     - pass 0 20,463, pass 1 2,802, stopped in pass 2 at about 2,290
     - ``u_normalizer/g_row_user[2].data_q[113]`` data input
     - 60 min
   * - 3
     - pass 0 20,473, pass 1 2,803, stopped at 90% of pass 2 with 2,076
     - scan inputs of ``g_bank[1].u_bank/capture_data[4]`` and
       ``u_write_queue/g_entry[1].g_slice[3].slice_q[63]``
     - 66 min

After the third stop the flow falls back to a route of every net. That
would have taken about two hours more (run ``reset``'s route took 2 h 06
min), with the final stages and sign-off after it, beyond the time that was
left for this layout; the run was stopped before the fallback's route
began. No database of this
trial was taken on, and sign-off was not run on it.

Readings
--------

- Each attempt stopped on a different pin, of a flop whose own nets kept
  their wires, as in the earlier trials (runs, ECO trial). Clearing the
  stopping cells' nets and starting again did not converge in three
  attempts.
- A pass over the changed nets takes about as long as a pass of the full
  route (23 to 25 minutes for pass 0, against 28 in run ``reset``'s route),
  because the changed cells and their neighbours are spread over the die.
  Two passes and part of a third cost an hour per attempt.
- The repair itself reaches positive setup and hold in its view from run
  ``reset``'s database. What is missing is a route of its changes that
  keeps the other wires, or a route of every net that does not move the
  paths by more than the repair's margin (run ``trunk-eco`` moved them by
  34 ps).
