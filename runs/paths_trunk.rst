Run trunk: worst paths at sign-off
==================================

Written by ``scripts/worst_paths.py`` from the timing reports of ``ECO_ROUNDS=0 JOBS=8 make signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12`` at ``78d1742`` in the clone of run ``trunk`` (stages to global route built from ``ee255ff``, whose flow inputs are unchanged at ``78d1742``, kept by their stamps; no ECO round)
(extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``trunk``. The worst path of each mode, corner and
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
     - -20.3
     - ``u_ingest/item_data[399]$_DFF_P_``
     - ``u_normalizer/row_exponent[1]$_SDFF_PP0_`` (D)
   * - func
     - SS
     - hold
     - +4.5
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - func
     - TT
     - setup
     - +168.3
     - ``scan_in[14]``
     - ``u_write_queue/g_entry[1].g_slice[4].slice_q[67]$_DFF_P_`` (SI)
   * - func
     - TT
     - hold
     - -1.3
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - func
     - FF
     - setup
     - +228.2
     - ``scan_in[14]``
     - ``u_write_queue/g_entry[1].g_slice[4].slice_q[67]$_DFF_P_`` (SI)
   * - func
     - FF
     - hold
     - -2.6
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - shift
     - SS
     - setup
     - +934.4
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - SS
     - hold
     - +4.5
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - shift
     - TT
     - setup
     - +938.5
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - TT
     - hold
     - -1.3
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - shift
     - FF
     - setup
     - +937.4
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - FF
     - hold
     - -2.6
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
