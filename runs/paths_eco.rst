Run eco: worst paths at sign-off
================================

Read from the report of ``make signoff-record`` at ``d2c50bb`` (``signoff
run``, extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``eco``. Slack in ps. Port paths (``output_setup`` and
``output_hold``) are listed after the register paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Worst slack
     - Startpoint
     - Endpoint
   * - func
     - SS
     - setup
     - -22.1
     - ``u_write_queue/read_pointer[1]``
     - ``g_bank[0].u_bank/write_data_q[9]``
   * - func
     - SS
     - hold
     - -24.7
     - ``scan_in[9]``
     - ``g_carry[6].carry_q[88]`` (SI)
   * - func
     - TT
     - setup
     - +185.7
     - ``in_valid``
     - ``u_ingest/u_data_gate/u_icg`` (ENA)
   * - func
     - TT
     - hold
     - -19.7
     - ``scan_in[9]``
     - ``g_carry[6].carry_q[88]`` (SI)
   * - func
     - FF
     - setup
     - +245.9
     - ``in_valid``
     - ``u_ingest/item_valid``
   * - func
     - FF
     - hold
     - -20.5
     - ``scan_in[9]``
     - ``g_carry[6].carry_q[88]`` (SI)
   * - shift
     - SS
     - setup
     - +7,121.8
     - ``scan_in[12]``
     - ``u_write_queue/g_entry[2].data_q[5]`` (SI)
   * - shift
     - SS
     - hold
     - -24.7
     - ``scan_in[9]``
     - ``g_carry[6].carry_q[88]`` (SI)
   * - shift
     - TT
     - setup
     - +7,227.9
     - ``scan_in[13]``
     - ``u_write_queue/g_entry[2].data_q[730]`` (SI)
   * - shift
     - TT
     - hold
     - -19.7
     - ``scan_in[9]``
     - ``g_carry[6].carry_q[88]`` (SI)
   * - shift
     - FF
     - setup
     - +7,277.0
     - ``scan_in[13]``
     - ``u_write_queue/g_entry[2].data_q[730]`` (SI)
   * - shift
     - FF
     - hold
     - -20.5
     - ``scan_in[9]``
     - ``g_carry[6].carry_q[88]`` (SI)

.. list-table::
   :header-rows: 1

   * - Corner
     - Output setup (func)
     - Output hold (func)
   * - SS
     - +7.8, ``g_bank[7].u_bank/write_data_q[108]`` to ``scan_out[15]``
     - +84.3, ``rd_rsp_data[374]``
   * - TT
     - +129.3, the same path
     - +54.5, the same path
   * - FF
     - +197.8, the same path
     - +37.7, the same path

Setup at SS misses on 43 of 28,260 endpoints (-0.220 ns in all): 34 in the
normaliser (27 of them from ``row_exponent``, the fan-out of run ``base``),
7 from the normaliser's ``out_antenna`` into the write queue and 2 from the
queue's read pointer into the banks' write data. Hold at SS misses on 57
endpoints: ``scan_in[9]`` and 56 macro-to-capture paths of bank 6 (up to
-6.5 ps). At FF the six are ``scan_in[9]`` and five write-path or scan
paths within 4.5 ps. The ``ctrl_clk`` to ``clk`` paths that failed in run
``base`` now meet, by 4.7 ps at FF (``u_axi_regs/core_incomplete_clear[6]``).
Mode ``shift`` reports the same hold paths as ``func``.
