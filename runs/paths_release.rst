Run release: worst paths at sign-off
====================================

Read from the timing tables of ``make signoff-record`` in the clean checkout
of ``5e3cac8`` (``signoff run``, extracted parasitics, 5% OCV, the SDC of
each mode) on the final database of run ``release``. Slack in ps. Port paths
(``output setup`` and ``output hold``) follow the register paths. Mode
``shift`` clocks both clocks at 10 ns for scan shift, so its setup slack is
about 7 ns.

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
     - -24.0
     - ``u_normalizer/g_two_passes.stage2_row``
     - ``u_normalizer/out_data[638]`` (D)
   * - func
     - SS
     - hold
     - -2.0
     - ``scan_in[12]``
     - ``g_carry[5].carry_q[108]`` (SI)
   * - func
     - TT
     - setup
     - +180.6
     - ``rd_req_valid``
     - ``u_arbiter/u_request_gate/u_icg`` (ENA)
   * - func
     - TT
     - hold
     - -1.5
     - ``u_normalizer/out_data[548]``
     - ``u_normalizer/out_data[539]`` (SI)
   * - func
     - FF
     - setup
     - +244.8
     - ``scan_in[11]``
     - ``u_normalizer/g_row_user[6].data_q[84]`` (SI)
   * - func
     - FF
     - hold
     - -7.2
     - ``u_write_queue/g_entry[0].g_slice[6].slice_q[18]``
     - ``g_bank[6].u_bank/write_data_q[18]`` (D)
   * - shift
     - SS
     - setup
     - +7132.4
     - ``scan_in[13]``
     - ``u_write_queue/g_entry[1].g_slice[7].slice_q[87]`` (SI)
   * - shift
     - SS
     - hold
     - -2.0
     - ``scan_in[12]``
     - ``g_carry[5].carry_q[108]`` (SI)
   * - shift
     - TT
     - setup
     - +7231.4
     - ``scan_in[13]``
     - ``u_write_queue/g_entry[1].g_slice[7].slice_q[87]`` (SI)
   * - shift
     - TT
     - hold
     - -1.5
     - ``u_normalizer/out_data[548]``
     - ``u_normalizer/out_data[539]`` (SI)
   * - shift
     - FF
     - setup
     - +7273.8
     - ``scan_in[11]``
     - ``u_normalizer/g_row_user[6].data_q[84]`` (SI)
   * - shift
     - FF
     - hold
     - -7.2
     - ``u_write_queue/g_entry[0].g_slice[6].slice_q[18]``
     - ``g_bank[6].u_bank/write_data_q[18]`` (D)
   * - func
     - SS
     - output setup
     - +58.8
     - ``g_bank[6].u_bank/write_data_q[91]``
     - ``scan_out[15]``
   * - func
     - SS
     - output hold
     - +76.5
     - ``rd_rsp_data[339]``
     - ``rd_rsp_data[339]``
   * - func
     - TT
     - output setup
     - +166.2
     - ``g_bank[6].u_bank/write_data_q[91]``
     - ``scan_out[15]``
   * - func
     - TT
     - output hold
     - +50.5
     - ``rd_rsp_data[339]``
     - ``rd_rsp_data[339]``
   * - func
     - FF
     - output setup
     - +226.3
     - ``g_bank[6].u_bank/write_data_q[91]``
     - ``scan_out[15]``
   * - func
     - FF
     - output hold
     - +33.6
     - ``rd_rsp_data[419]``
     - ``rd_rsp_data[419]``
   * - shift
     - SS
     - output setup
     - +7087.8
     - ``g_bank[6].u_bank/write_data_q[91]``
     - ``scan_out[15]``
   * - shift
     - SS
     - output hold
     - +76.5
     - ``rd_rsp_data[339]``
     - ``rd_rsp_data[339]``
   * - shift
     - TT
     - output setup
     - +7195.2
     - ``g_bank[6].u_bank/write_data_q[91]``
     - ``scan_out[15]``
   * - shift
     - TT
     - output hold
     - +50.5
     - ``rd_rsp_data[339]``
     - ``rd_rsp_data[339]``
   * - shift
     - FF
     - output setup
     - +7255.3
     - ``g_bank[6].u_bank/write_data_q[91]``
     - ``scan_out[15]``
   * - shift
     - FF
     - output hold
     - +33.6
     - ``rd_rsp_data[419]``
     - ``rd_rsp_data[419]``
