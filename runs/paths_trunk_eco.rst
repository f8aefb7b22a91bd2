Run trunk-eco: worst paths at sign-off
======================================

Written by ``scripts/worst_paths.py`` from the timing reports of ``ECO_ROUNDS=1 JOBS=8 make signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12`` at ``99d0159`` in a clone with a copy of run ``trunk``'s build (stages through detailed routing kept by their stamps; one ECO round with a route of every net)
(extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``trunk-eco``. The worst path of each mode, corner and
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
     - -25.5
     - ``u_normalizer/stage1_row$_SDFF_PP0_``
     - ``u_normalizer/out_data[576]$_DFF_P_`` (D)
   * - func
     - SS
     - hold
     - +3.8
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - func
     - TT
     - setup
     - +170.7
     - ``scan_in[14]``
     - ``u_write_queue/g_entry[1].g_slice[4].slice_q[67]$_DFF_P_`` (SI)
   * - func
     - TT
     - hold
     - -0.9
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - func
     - FF
     - setup
     - +228.3
     - ``scan_in[14]``
     - ``u_write_queue/g_entry[1].g_slice[4].slice_q[67]$_DFF_P_`` (SI)
   * - func
     - FF
     - hold
     - -4.5
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - shift
     - SS
     - setup
     - +934.5
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - SS
     - hold
     - +3.8
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
   * - shift
     - TT
     - setup
     - +938.6
     - ``rst_n``
     - ``u_reset_sync/stage1_n$_DFF_PN0_`` (RESETN)
   * - shift
     - TT
     - hold
     - -0.9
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
     - -4.5
     - ``rd_req_index[3]``
     - ``u_arbiter/request_index[3]$_DFF_P_`` (D)
