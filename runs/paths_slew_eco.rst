Run slew_eco: worst paths at sign-off
=====================================

Written by ``scripts/worst_paths.py`` from the timing reports of ``make signoff-record`` in the clean checkout of ``3065f40``
(extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``slew_eco``. The worst path of each mode, corner and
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
     - +18.6
     - ``u_normalizer/out_row$_SDFF_PP0_``
     - ``u_write_queue/g_entry[3].g_slice[4].u_slice_gate/u_icg`` (ENA)
   * - func
     - SS
     - hold
     - +17.6
     - ``in_valid``
     - ``u_ingest/ready_state$_SDFF_PP0_`` (D)
   * - func
     - TT
     - setup
     - +159.6
     - ``in_valid``
     - ``u_ingest/u_data_gate/u_icg`` (ENA)
   * - func
     - TT
     - hold
     - +11.2
     - ``u_ingest/item_row$_SDFFE_PP0N_``
     - ``u_normalizer/out_row$_SDFF_PP0_`` (SI)
   * - func
     - FF
     - setup
     - +231.1
     - ``in_valid``
     - ``u_ingest/u_data_gate/u_icg`` (ENA)
   * - func
     - FF
     - hold
     - +3.9
     - ``u_ingest/item_row$_SDFFE_PP0N_``
     - ``u_normalizer/out_row$_SDFF_PP0_`` (SI)
   * - shift
     - SS
     - setup
     - +916.8
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - SS
     - hold
     - +17.6
     - ``in_valid``
     - ``u_ingest/ready_state$_SDFF_PP0_`` (D)
   * - shift
     - TT
     - setup
     - +926.4
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - TT
     - hold
     - +11.2
     - ``u_ingest/item_row$_SDFFE_PP0N_``
     - ``u_normalizer/out_row$_SDFF_PP0_`` (SI)
   * - shift
     - FF
     - setup
     - +929.6
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - FF
     - hold
     - +3.9
     - ``u_ingest/item_row$_SDFFE_PP0N_``
     - ``u_normalizer/out_row$_SDFF_PP0_`` (SI)
