Run reset: worst paths at sign-off
==================================

Written by ``scripts/worst_paths.py`` from the timing reports of ``ECO_ROUNDS=0 make final FLOW_CPUS=0-11 FLOW_THREADS=12`` at ``e3117ce`` from an empty build folder, then ``ECO_ROUNDS=0 JOBS=8 make signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12`` at ``087a29e`` in the same clone (stages kept by their stamps; no ECO round)
(extracted parasitics, 5% OCV, the SDC of each mode) on the final
database of run ``reset``. The worst path of each mode, corner and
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
     - -8.3
     - ``u_normalizer/stage1_row$_SDFF_PP0_``
     - ``u_normalizer/out_data[9]$_DFF_P_`` (D)
   * - func
     - SS
     - hold
     - +13.0
     - ``g_bank[0].u_bank/expect_pipe[2]$_SDFF_PP0_``
     - ``g_bank[1].u_bank/compare_pipe[0]$_SDFF_PP0_`` (SI)
   * - func
     - TT
     - setup
     - +158.5
     - ``in_valid``
     - ``u_ingest/u_data_gate/u_icg`` (ENA)
   * - func
     - TT
     - hold
     - +6.2
     - ``g_bank[0].u_bank/expect_pipe[2]$_SDFF_PP0_``
     - ``g_bank[1].u_bank/compare_pipe[0]$_SDFF_PP0_`` (SI)
   * - func
     - FF
     - setup
     - +230.3
     - ``in_valid``
     - ``u_ingest/u_data_gate/u_icg`` (ENA)
   * - func
     - FF
     - hold
     - -9.7
     - ``g_bank[4].u_bank/address_q[2]$_DFF_P_``
     - ``g_bank[4].u_bank/u_sram/u_macro`` (clk)
   * - shift
     - SS
     - setup
     - +916.9
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - SS
     - hold
     - +13.0
     - ``g_bank[0].u_bank/expect_pipe[2]$_SDFF_PP0_``
     - ``g_bank[1].u_bank/compare_pipe[0]$_SDFF_PP0_`` (SI)
   * - shift
     - TT
     - setup
     - +926.4
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - TT
     - hold
     - +6.2
     - ``g_bank[0].u_bank/expect_pipe[2]$_SDFF_PP0_``
     - ``g_bank[1].u_bank/compare_pipe[0]$_SDFF_PP0_`` (SI)
   * - shift
     - FF
     - setup
     - +929.6
     - ``rst_n``
     - ``u_reset_sync/released$_DFF_PN0_`` (RESETN)
   * - shift
     - FF
     - hold
     - -9.7
     - ``g_bank[4].u_bank/address_q[2]$_DFF_P_``
     - ``g_bank[4].u_bank/u_sram/u_macro`` (clk)
