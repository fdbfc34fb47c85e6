Run r57 timing excerpt
======================

Run r57 times ``shavano_mir_1k`` in the func and shift modes at the SS, TT and
FF corners (core_clk 1.111 ns, ring_clk 5 ns in func). The figures below are
read from the endpoint tables (``sta.tsv``) of the sign-off run in
``build/signoff/k_timing``, in which every timed endpoint is listed with the
worst path that ends at it. Slacks and delays are in ps.

1 Worst setup paths, func mode at SS
====================================

Table 1 lists the 5 endpoints with the least setup slack.

===  =======================================  ==============================================  ==========  =====
No.  Endpoint                                 Startpoint                                      Slack (ps)  Cells
===  =======================================  ==============================================  ==========  =====
1    ``u_walker.rpl_data[72]$_DFF_P_/D``      ``u_walker.g_entry[0].stored[9]$_DFF_P_/QN``    85.3        18
2    ``u_walker.rpl_data[137]$_DFF_P_/D``     ``u_walker.g_entry[0].stored[196]$_DFF_P_/QN``  99.3        18
3    ``u_walker.rpl_data[178]$_DFF_P_/D``     ``u_walker.g_entry[0].stored[183]$_DFF_P_/QN``  103.3       18
4    ``u_walker.select_posted[9]$_DFF_P_/D``  ``u_walker.pointer_ahead[1]$_SDFFE_PP1P_/QN``   104.9       20
5    ``u_walker.rpl_data[41]$_DFF_P_/D``      ``u_walker.g_entry[0].stored[320]$_DFF_P_/QN``  105.6       19
===  =======================================  ==============================================  ==========  =====

Table 2 gives the 3 largest cell delays and the 2 largest net delays of each
path in Table 1. The first cell delay of a path is the clock-to-output delay of
its startpoint.

===  =====  ==========  ===========================================================================================================================
No.  Stage  Delay (ps)  Where
===  =====  ==========  ===========================================================================================================================
1    cell   136.6       ``u_walker.g_entry[0].stored[9]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
1    cell   67.9        ``_100399_`` (AO332x1_ASAP7_75t_R)
1    cell   64.0        ``_100463_`` (AO32x1_ASAP7_75t_L)
1    net    43.0        ``net2944`` from ``load_slew2944`` (BUFx4f_ASAP7_75t_R) to ``_100463_`` (AO32x1_ASAP7_75t_L)
1    net    3.9         ``_003952_`` from ``u_walker.g_entry[0].stored[9]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``_074588_`` (INVx1_ASAP7_75t_L)
2    cell   158.5       ``u_walker.g_entry[0].stored[196]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
2    cell   85.0        ``_073365_`` (INVx1_ASAP7_75t_R)
2    cell   60.1        ``_073845_`` (AO32x1_ASAP7_75t_L)
2    net    5.5         ``_004139_`` from ``u_walker.g_entry[0].stored[196]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``_073365_`` (INVx1_ASAP7_75t_R)
2    net    1.2         ``_047888_`` from ``_091999_`` (OR2x2_ASAP7_75t_L) to ``_092000_`` (INVx1_ASAP7_75t_L)
3    cell   148.1       ``u_walker.g_entry[0].stored[183]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
3    cell   72.0        ``_100593_`` (AO222x2_ASAP7_75t_R)
3    cell   67.5        ``rebuffer5825`` (INVx1_ASAP7_75t_SL)
3    net    5.0         ``_004126_`` from ``u_walker.g_entry[0].stored[183]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``rebuffer5825`` (INVx1_ASAP7_75t_SL)
3    net    1.3         ``_047909_`` from ``_092020_`` (OR2x2_ASAP7_75t_L) to ``_092021_`` (INVx2_ASAP7_75t_L)
4    cell   101.2       ``u_walker.pointer_ahead[1]$_SDFFE_PP1P_`` (SDFHx1_ASAP7_75t_R)
4    cell   76.3        ``_088231_`` (OA332x1_ASAP7_75t_R)
4    cell   59.9        ``_104286_`` (OA211x2_ASAP7_75t_R)
4    net    10.9        ``net2776`` from ``load_slew2776`` (BUFx4f_ASAP7_75t_L) to ``load_slew2775`` (BUFx3_ASAP7_75t_L)
4    net    3.6         ``net2775`` from ``load_slew2775`` (BUFx3_ASAP7_75t_L) to ``_088231_`` (OA332x1_ASAP7_75t_R)
5    cell   150.6       ``u_walker.g_entry[0].stored[320]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
5    cell   67.7        ``_099817_`` (XNOR2x2_ASAP7_75t_R)
5    cell   61.4        ``_083737_`` (XOR2x2_ASAP7_75t_R)
5    net    19.0        ``net2974`` from ``load_slew2974`` (BUFx3_ASAP7_75t_L) to ``_103261_`` (AO32x1_ASAP7_75t_L)
5    net    5.6         ``_004263_`` from ``u_walker.g_entry[0].stored[320]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``_074674_`` (INVx1_ASAP7_75t_L)
===  =====  ==========  ===========================================================================================================================

2 Worst setup path, shift mode at SS
====================================

Table 3 gives the shift endpoint with the least setup slack, and Table 4 its
largest stages.

===  =====================================================  ====================================  ==========  =====
No.  Endpoint                                               Startpoint                            Slack (ps)  Cells
===  =====================================================  ====================================  ==========  =====
1    ``u_regs.u_ring.u_core_reset_sync.meta$_SDFF_PP0_/D``  ``u_core_rst.stage2_n$_DFF_PN0_/QN``  724.1       6
===  =====================================================  ====================================  ==========  =====

===  =====  ==========  ==============================================================================================
No.  Stage  Delay (ps)  Where
===  =====  ==========  ==============================================================================================
1    cell   76.6        ``rebuffer9357`` (INVx3_ASAP7_75t_R)
1    cell   73.6        ``load_slew1214`` (BUFx5_ASAP7_75t_R)
1    cell   61.8        ``u_core_rst.stage2_n$_DFF_PN0_`` (DFFASRHQNx1_ASAP7_75t_SL)
1    net    7.9         ``net1214`` from ``load_slew1214`` (BUFx5_ASAP7_75t_R) to ``rebuffer9357`` (INVx3_ASAP7_75t_R)
1    net    7.4         ``_018764_`` from ``_062452_`` (INVx4_ASAP7_75t_SL) to ``rebuffer9363`` (INVx2_ASAP7_75t_L)
===  =====  ==========  ==============================================================================================

3 Worst hold paths, func mode at FF
===================================

Table 5 lists the 5 endpoints with the least hold slack.

===  ============================================  =============================================  ==========
No.  Endpoint                                      Startpoint                                     Slack (ps)
===  ============================================  =============================================  ==========
1    ``u_sender.skid_head_flit_q[76]$_DFF_P_/SI``  ``u_sender.pipe_filter_q$_SDFF_PP0_/QN``       12.1
2    ``u_sender.skid_head_flit_q[98]$_DFF_P_/SI``  ``u_receiver.sync_reply_seq[1]$_DFFE_PP_/QN``  12.2
3    ``u_sender.skid_head_flit_q[36]$_DFF_P_/SI``  ``u_sender.skid_tail_flit_q[58]$_DFF_P_/QN``   12.6
4    ``u_walker.rpl_data[228]$_DFF_P_/SI``         ``u_mirror.rsv_data[155]$_SDFF_PP0_/QN``       12.8
5    ``u_sender.skid_head_flit_q[63]$_DFF_P_/SI``  ``u_sender.skid_tail_flit_q[40]$_DFF_P_/QN``   13.0
===  ============================================  =============================================  ==========

4 Endpoints by class
====================

Each endpoint is put in one class by the worst path that ends at it, separately
for setup at SS and for hold at FF, so the two counts of a class can differ. A
path is a crossing if a set_max_delay covers it or if its startpoint and
endpoint have no clock in common. Otherwise it is an SRAM write if it ends at
an SRAM pin, an SRAM read if it starts at one, an input or output port path, or
a register to register path of the unit that holds its endpoint. A macro or
clock gate takes the clock of the registers nearest to it in the hierarchy.
Table 6 gives the counts and the worst slacks.

===================================  ===============  ================  ==============  ===============
Class                                Setup endpoints  Worst setup (ps)  Hold endpoints  Worst hold (ps)
===================================  ===============  ================  ==============  ===============
Register to register, u_capture      2324             202.2             2324            14.8
Register to register, u_core_rst     1                950.4             1               25.4
Register to register, u_filter       6455             125.7             6497            13.6
Register to register, u_mirror       10150            257.2             10018           14.3
Register to register, u_receiver     2579             144.3             2579            17.1
Register to register, u_regs.u_core  1395             213.1             1395            16.2
Register to register, u_regs.u_ring  264              4100.1            302             17.5
Register to register, u_ring_rst     1                4831.2            1               21.6
Register to register, u_sender       2283             135.5             2280            12.1
Register to register, u_walker       4611             85.3              4613            12.8
SRAM read                            226              256.6             316             171.7
SRAM write                           3165             206.9             3165            18.8
Input port                           474              127.5             473             14.0
Output port                          438              183.9             438             66.8
Crossing                             82               724.1             0               no check
===================================  ===============  ================  ==============  ===============

Crossing paths have no hold check, because the constraints give them
set_false_path -hold.

5 Filter SRAM-to-register cycle
===============================

The filter reads its 8 banks and registers the result in ``u_filter.rsp_dup_q``
and ``u_filter.clear_way_q`` in one core cycle, which must keep 150 ps of setup
slack at SS. Table 7 gives the worst path to each of these registers. The worst
path to some of these registers starts elsewhere, so the cycle was re-timed
from the bank read data pins alone.

========================================  =======================================================  ==========
Endpoint                                  Startpoint                                               Slack (ps)
========================================  =======================================================  ==========
``u_filter.rsp_dup_q$_SDFF_PP0_/D``       ``u_filter.hold_addr_q[35]$_DFF_P_/QN``                  195.3
``u_filter.clear_way_q[3]$_SDFF_PP0_/D``  ``u_filter.g_way[2].g_half[1].u_bank.u_ram/rd_out[30]``  256.6
``u_filter.clear_way_q[2]$_SDFF_PP0_/D``  ``u_filter.g_way[2].g_half[1].u_bank.u_ram/rd_out[30]``  265.6
``u_filter.clear_way_q[1]$_SDFF_PP0_/D``  ``u_filter.g_way[1].g_half[1].u_bank.u_ram/rd_out[14]``  303.7
``u_filter.clear_way_q[0]$_SDFF_PP0_/D``  ``u_filter.hold_addr_q[8]$_DFF_P_/QN``                   338.2
========================================  =======================================================  ==========

The cycle keeps 217.5 ps against 150 ps, so the reserve is met.

6 Method and limits
===================

The run's path reports list output pins only, so each net delay is folded into
the cell that it drives. The paths of Tables 2 and 4 were therefore re-timed
with OpenSTA (``sta``) by ``scripts/timing_paths.tcl``, which reads the run's
netlist, parasitics of the corner and effective constraints and writes nothing
into the run folder. Each re-timed slack agreed with the run's to within 1 ps.

Hold paths are given without stages, and the TT corner is not excerpted. Paths
through the SRAMs rest on typical-only timing views and are estimates.
