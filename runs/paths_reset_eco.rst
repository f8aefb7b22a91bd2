Run reset-eco: worst paths at sign-off
======================================

Written by ``scripts/worst_paths.py`` from the timing reports of ``make final FLOW_CPUS=0-11 FLOW_THREADS=12`` (stages to detailed routing kept from run ``reset`` at ``e3117ce``, ECO stage at ``c93e7d5``, final stage at ``77d25bf``), then ``JOBS=8 make signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12`` at ``43f7b66``
(extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``reset-eco``. The worst path of each mode, corner and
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
     - +8.3
     - ``u_normalizer/out_antenna[0]$_DFF_P_``
     - ``u_write_queue/g_entry[2].g_slice[3].slice_q[120]$_DFF_P_`` (D)
   * - func
     - SS
     - hold
     - +23.0
     - ``in_valid``
     - ``u_ingest/ready_state$_SDFF_PP0_`` (D)
   * - func
     - TT
     - setup
     - +159.0
     - ``in_valid``
     - ``u_ingest/u_data_gate/u_icg`` (ENA)
   * - func
     - TT
     - hold
     - +14.5
     - ``u_write_queue/g_entry[1].g_slice[6].slice_q[6]$_DFF_P_``
     - ``u_write_queue/g_entry[1].g_slice[6].slice_q[13]$_DFF_P_`` (SI)
   * - func
     - FF
     - setup
     - +231.4
     - ``in_valid``
     - ``u_ingest/u_data_gate/u_icg`` (ENA)
   * - func
     - FF
     - hold
     - +4.6
     - ``u_write_queue/g_entry[1].g_slice[6].slice_q[6]$_DFF_P_``
     - ``u_write_queue/g_entry[1].g_slice[6].slice_q[13]$_DFF_P_`` (SI)
   * - shift
     - SS
     - setup
     - +916.8
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - SS
     - hold
     - +23.0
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
     - +14.5
     - ``u_write_queue/g_entry[1].g_slice[6].slice_q[6]$_DFF_P_``
     - ``u_write_queue/g_entry[1].g_slice[6].slice_q[13]$_DFF_P_`` (SI)
   * - shift
     - FF
     - setup
     - +929.6
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - FF
     - hold
     - +4.6
     - ``u_write_queue/g_entry[1].g_slice[6].slice_q[6]$_DFF_P_``
     - ``u_write_queue/g_entry[1].g_slice[6].slice_q[13]$_DFF_P_`` (SI)
