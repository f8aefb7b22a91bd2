Run final: worst paths at sign-off
==================================

Written by ``scripts/worst_paths.py`` from the timing reports of ``signoff run --out`` in the clone of ``94d6c32``, on the round-1 database of the ECO, taken on to fill and GDS with the flow's ``finish`` target (runs, Run final)
(extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``final``. The worst path of each mode, corner and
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
     - -7.6
     - ``u_normalizer/g_two_passes.stage2_row$_SDFF_PP0_``
     - ``u_normalizer/out_data[590]$_DFF_P_`` (D)
   * - func
     - SS
     - hold
     - -37.9
     - ``g_bank[0].u_bank/u_sram/u_macro``
     - ``g_bank[0].u_bank/capture_data[36]$_DFF_P_`` (D)
   * - func
     - TT
     - setup
     - +164.5
     - ``in_valid``
     - ``u_ingest/u_data_gate/u_icg`` (ENA)
   * - func
     - TT
     - hold
     - -4.5
     - ``u_write_queue/g_entry[3].g_slice[4].slice_q[2]$_DFF_P_``
     - ``u_write_queue/g_entry[3].g_slice[4].slice_q[6]$_DFF_P_`` (SI)
   * - func
     - FF
     - setup
     - +225.9
     - ``g_bank[5].u_bank/write_data_q[40]$_DFF_P_``
     - ``scan_out[14]``
   * - func
     - FF
     - hold
     - -10.1
     - ``u_write_queue/g_entry[2].g_slice[5].slice_q[124]$_DFF_P_``
     - ``g_bank[5].u_bank/write_data_q[124]$_DFF_P_`` (D)
   * - shift
     - SS
     - setup
     - +918.3
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - SS
     - hold
     - -37.9
     - ``g_bank[0].u_bank/u_sram/u_macro``
     - ``g_bank[0].u_bank/capture_data[36]$_DFF_P_`` (D)
   * - shift
     - TT
     - setup
     - +928.3
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - TT
     - hold
     - -4.5
     - ``u_write_queue/g_entry[3].g_slice[4].slice_q[2]$_DFF_P_``
     - ``u_write_queue/g_entry[3].g_slice[4].slice_q[6]$_DFF_P_`` (SI)
   * - shift
     - FF
     - setup
     - +930.5
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - FF
     - hold
     - -10.1
     - ``u_write_queue/g_entry[2].g_slice[5].slice_q[124]$_DFF_P_``
     - ``g_bank[5].u_bank/write_data_q[124]$_DFF_P_`` (D)
