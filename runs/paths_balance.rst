Run balance: worst paths at sign-off
====================================

Written by ``scripts/worst_paths.py`` from the timing reports of ``ECO_ROUNDS=0 make signoff-record`` at ``35d8085`` in the clone of run ``balance`` (stages to detailed routing from ``ddb10e9``, kept by their stamps; no ECO round)
(extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``balance``. The worst path of each mode, corner and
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
     - -3.9
     - ``u_normalizer/stage1_row$_SDFF_PP0_``
     - ``u_normalizer/out_data[576]$_DFF_P_`` (D)
   * - func
     - SS
     - hold
     - -11.0
     - ``scan_in[3]``
     - ``u_normalizer/g_row_user[0].data_q[12]$_DFF_P_`` (SI)
   * - func
     - TT
     - setup
     - +146.5
     - ``scan_in[14]``
     - ``u_write_queue/g_entry[1].g_slice[4].slice_q[67]$_DFF_P_`` (SI)
   * - func
     - TT
     - hold
     - -9.8
     - ``scan_in[8]``
     - ``u_normalizer/out_data[22]$_DFF_P_`` (SI)
   * - func
     - FF
     - setup
     - +189.1
     - ``scan_in[14]``
     - ``u_write_queue/g_entry[1].g_slice[4].slice_q[67]$_DFF_P_`` (SI)
   * - func
     - FF
     - hold
     - -15.9
     - ``scan_in[8]``
     - ``u_normalizer/out_data[22]$_DFF_P_`` (SI)
   * - shift
     - SS
     - setup
     - +929.2
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - SS
     - hold
     - -11.0
     - ``scan_in[3]``
     - ``u_normalizer/g_row_user[0].data_q[12]$_DFF_P_`` (SI)
   * - shift
     - TT
     - setup
     - +935.2
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - TT
     - hold
     - -9.8
     - ``scan_in[8]``
     - ``u_normalizer/out_data[22]$_DFF_P_`` (SI)
   * - shift
     - FF
     - setup
     - +935.7
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - FF
     - hold
     - -15.9
     - ``scan_in[8]``
     - ``u_normalizer/out_data[22]$_DFF_P_`` (SI)
