Run closing: worst paths at sign-off
====================================

Written by ``scripts/worst_paths.py`` from the timing reports of ``ECO_ROUNDS=0 make signoff-record`` at ``678ff99`` in the clone of run ``closing`` (stages to detailed routing from the same commit, kept by their stamps; no ECO round)
(extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``closing``. The worst path of each mode, corner and
check; slack in ps.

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
     - -22.8
     - ``u_write_queue/read_pointer[0]$_SDFFE_PP0P_``
     - ``g_bank[5].u_bank/write_data_q[25]$_DFF_P_`` (D)
   * - func
     - SS
     - hold
     - +11.0
     - ``u_write_queue/g_entry[3].g_slice[2].slice_q[86]$_DFF_P_``
     - ``g_bank[2].u_bank/write_data_q[86]$_DFF_P_`` (D)
   * - func
     - TT
     - setup
     - +158.9
     - ``scan_in[14]``
     - ``u_write_queue/g_entry[1].g_slice[4].slice_q[67]$_DFF_P_`` (SI)
   * - func
     - TT
     - hold
     - -6.5
     - ``u_write_queue/g_entry[3].g_slice[2].slice_q[86]$_DFF_P_``
     - ``g_bank[2].u_bank/write_data_q[86]$_DFF_P_`` (D)
   * - func
     - FF
     - setup
     - +202.7
     - ``scan_in[14]``
     - ``u_write_queue/g_entry[1].g_slice[4].slice_q[67]$_DFF_P_`` (SI)
   * - func
     - FF
     - hold
     - -17.9
     - ``u_write_queue/g_entry[3].g_slice[2].slice_q[86]$_DFF_P_``
     - ``g_bank[2].u_bank/write_data_q[86]$_DFF_P_`` (D)
   * - shift
     - SS
     - setup
     - +934.2
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - SS
     - hold
     - +11.0
     - ``u_write_queue/g_entry[3].g_slice[2].slice_q[86]$_DFF_P_``
     - ``g_bank[2].u_bank/write_data_q[86]$_DFF_P_`` (D)
   * - shift
     - TT
     - setup
     - +938.3
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - TT
     - hold
     - -6.5
     - ``u_write_queue/g_entry[3].g_slice[2].slice_q[86]$_DFF_P_``
     - ``g_bank[2].u_bank/write_data_q[86]$_DFF_P_`` (D)
   * - shift
     - FF
     - setup
     - +937.2
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - FF
     - hold
     - -17.9
     - ``u_write_queue/g_entry[3].g_slice[2].slice_q[86]$_DFF_P_``
     - ``g_bank[2].u_bank/write_data_q[86]$_DFF_P_`` (D)
