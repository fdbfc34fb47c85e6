Run r63 timing excerpt
======================

Run r63 times ``shavano_mir_1k`` in the func and shift modes at the SS, TT and
FF corners (core_clk 1.111 ns, ring_clk 5 ns in func). The figures below are
read from the endpoint tables (``sta.tsv``) of the sign-off run in
``build/signoff/shavano_mir_1k``, in which every timed endpoint is listed with
the worst path that ends at it. Slacks and delays are in ps.

1 Worst setup paths, func mode at SS
====================================

Table 1 lists the 5 endpoints with the least setup slack.

===  ========================================  ==============================================  ==========  =====
No.  Endpoint                                  Startpoint                                      Slack (ps)  Cells
===  ========================================  ==============================================  ==========  =====
1    ``u_walker.select_posted[5]$_DFF_P_/D``   ``u_walker.pointer_ahead[1]$_SDFFE_PP1P_/QN``   120.8       20
2    ``u_walker.select_posted[10]$_DFF_P_/D``  ``u_walker.pointer_ahead[1]$_SDFFE_PP1P_/QN``   122.1       22
3    ``u_walker.rpl_data[163]$_DFF_P_/D``      ``u_walker.g_entry[0].stored[421]$_DFF_P_/QN``  125.0       17
4    ``u_walker.rpl_data[144]$_DFF_P_/D``      ``u_walker.g_entry[0].stored[137]$_DFF_P_/QN``  128.1       17
5    ``u_walker.rpl_data[253]$_DFF_P_/D``      ``u_walker.g_entry[0].stored[421]$_DFF_P_/QN``  129.4       17
===  ========================================  ==============================================  ==========  =====

Table 2 gives the 3 largest cell delays and the 2 largest net delays of each
path in Table 1. The first cell delay of a path is the clock-to-output delay of
its startpoint.

===  =====  ==========  ===========================================================================================================================
No.  Stage  Delay (ps)  Where
===  =====  ==========  ===========================================================================================================================
1    cell   104.0       ``u_walker.pointer_ahead[1]$_SDFFE_PP1P_`` (SDFHx1_ASAP7_75t_R)
1    cell   72.6        ``_088364_`` (OA332x1_ASAP7_75t_R)
1    cell   59.2        ``_104515_`` (OA211x2_ASAP7_75t_R)
1    net    6.0         ``net16963`` from ``rebuffer16963`` (BUFx3_ASAP7_75t_L) to ``load_slew2775`` (BUFx3_ASAP7_75t_L)
1    net    5.0         ``net2775`` from ``load_slew2775`` (BUFx3_ASAP7_75t_L) to ``_088364_`` (OA332x1_ASAP7_75t_R)
2    cell   104.0       ``u_walker.pointer_ahead[1]$_SDFFE_PP1P_`` (SDFHx1_ASAP7_75t_R)
2    cell   56.6        ``_105197_`` (OA211x2_ASAP7_75t_R)
2    cell   56.0        ``_105179_`` (OA211x2_ASAP7_75t_R)
2    net    10.9        ``net2806`` from ``load_slew2806`` (BUFx3_ASAP7_75t_L) to ``_104211_`` (OA22x2_ASAP7_75t_R)
2    net    5.0         ``_052731_`` from ``_096845_`` (OR3x2_ASAP7_75t_SL) to ``load_slew2806`` (BUFx3_ASAP7_75t_L)
3    cell   142.9       ``u_walker.g_entry[0].stored[421]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
3    cell   80.0        ``_100337_`` (AO221x2_ASAP7_75t_R)
3    cell   67.5        ``_091894_`` (AO332x1_ASAP7_75t_R)
3    net    4.0         ``_056223_`` from ``_100337_`` (AO221x2_ASAP7_75t_R) to ``_100338_`` (AO32x1_ASAP7_75t_R)
3    net    1.3         ``_047780_`` from ``_091891_`` (OR2x2_ASAP7_75t_L) to ``_091892_`` (INVx1_ASAP7_75t_R)
4    cell   158.6       ``u_walker.g_entry[0].stored[137]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
4    cell   70.4        ``_099999_`` (AO332x1_ASAP7_75t_R)
4    cell   65.5        ``remap18038`` (XOR2x2_ASAP7_75t_R)
4    net    4.3         ``_004080_`` from ``u_walker.g_entry[0].stored[137]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``rebuffer5776`` (INVx1_ASAP7_75t_SL)
4    net    1.0         ``_055981_`` from ``_100095_`` (AO331x1_ASAP7_75t_L) to ``_100096_`` (AO32x1_ASAP7_75t_L)
5    cell   142.9       ``u_walker.g_entry[0].stored[421]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
5    cell   69.0        ``_103605_`` (OA331x1_ASAP7_75t_R)
5    cell   61.2        ``_072317_`` (AO32x1_ASAP7_75t_R)
5    net    2.0         ``_047965_`` from ``_092076_`` (XOR2x2_ASAP7_75t_R) to ``_103605_`` (OA331x1_ASAP7_75t_R)
5    net    2.0         ``_059490_`` from ``_103606_`` (INVx2_ASAP7_75t_R) to ``_103607_`` (AO32x1_ASAP7_75t_R)
===  =====  ==========  ===========================================================================================================================

2 Worst setup path, shift mode at SS
====================================

Table 3 gives the shift endpoint with the least setup slack, and Table 4 its
largest stages.

===  =====================================================  ====================================  ==========  =====
No.  Endpoint                                               Startpoint                            Slack (ps)  Cells
===  =====================================================  ====================================  ==========  =====
1    ``u_regs.u_ring.u_core_reset_sync.meta$_SDFF_PP0_/D``  ``u_core_rst.stage2_n$_DFF_PN0_/QN``  760.1       6
===  =====================================================  ====================================  ==========  =====

===  =====  ==========  ===============================================================================================
No.  Stage  Delay (ps)  Where
===  =====  ==========  ===============================================================================================
1    cell   58.1        ``u_core_rst.stage2_n$_DFF_PN0_`` (DFFASRHQNx1_ASAP7_75t_SL)
1    cell   50.9        ``rebuffer9363`` (INVx1_ASAP7_75t_SL)
1    cell   48.9        ``load_slew1214`` (BUFx6f_ASAP7_75t_L)
1    net    14.2        ``net1214`` from ``load_slew1214`` (BUFx6f_ASAP7_75t_L) to ``rebuffer9357`` (INVx4_ASAP7_75t_L)
1    net    7.2         ``_018764_`` from ``_062452_`` (INVx3_ASAP7_75t_SL) to ``rebuffer9363`` (INVx1_ASAP7_75t_SL)
===  =====  ==========  ===============================================================================================

3 Worst hold paths, func mode at FF
===================================

Table 5 lists the 5 endpoints with the least hold slack.

===  =========================================================  =========================================  ==========
No.  Endpoint                                                   Startpoint                                 Slack (ps)
===  =========================================================  =========================================  ==========
1    ``u_filter.g_way[1].g_half[1].u_bank.u_ram/we_in``         ``u_filter.bank_we_q[1]$_SDFF_PP0_/QN``    11.8
2    ``u_mirror.g_group[3].g_word[2].u_bank.u_ram/wd_in[126]``  ``u_mirror.bus_data[382]$_DFF_P_/QN``      12.1
3    ``u_filter.g_way[3].g_half[1].u_bank.u_ram/wd_in[25]``     ``u_filter.bank_wdata_q[124]$_DFF_P_/QN``  12.1
4    ``u_filter.g_way[0].g_half[1].u_bank.u_ram/wd_in[4]``      ``u_filter.bank_wdata_q[4]$_DFF_P_/QN``    12.6
5    ``u_mirror.g_group[1].g_word[3].u_bank.u_ram/wd_in[32]``   ``u_mirror.bus_data[416]$_DFF_P_/QN``      13.0
===  =========================================================  =========================================  ==========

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
Register to register, u_capture      2324             239.7             2324            15.7
Register to register, u_core_rst     1                950.4             1               25.4
Register to register, u_filter       6302             159.6             6497            15.1
Register to register, u_mirror       10091            288.0             10030           14.2
Register to register, u_receiver     2579             167.1             2579            14.6
Register to register, u_regs.u_core  1395             195.5             1395            16.5
Register to register, u_regs.u_ring  264              4102.7            302             21.2
Register to register, u_ring_rst     1                4831.5            1               21.6
Register to register, u_sender       2281             152.0             2284            15.4
Register to register, u_walker       4612             120.8             4614            13.6
SRAM read                            437              217.0             303             172.3
SRAM write                           3165             229.9             3165            11.8
Input port                           476              200.3             469             14.0
Output port                          438              233.5             438             66.7
Crossing                             82               760.1             0               no check
===================================  ===============  ================  ==============  ===============

Crossing paths have no hold check, because the constraints give them
set_false_path -hold.

5 Filter SRAM-to-register cycle
===============================

The filter reads its 8 banks and registers the result in ``u_filter.rsp_dup_q``
and ``u_filter.clear_way_q`` in one core cycle, which must keep 150 ps of setup
slack at SS. Table 7 gives the worst path to each of these registers. The worst
path to every one of these registers starts at a bank read data pin, so the
least of their slacks is the cycle's slack.

========================================  =======================================================  ==========
Endpoint                                  Startpoint                                               Slack (ps)
========================================  =======================================================  ==========
``u_filter.rsp_dup_q$_SDFF_PP0_/D``       ``u_filter.g_way[1].g_half[1].u_bank.u_ram/rd_out[26]``  217.0
``u_filter.clear_way_q[3]$_SDFF_PP0_/D``  ``u_filter.g_way[1].g_half[1].u_bank.u_ram/rd_out[23]``  280.2
``u_filter.clear_way_q[1]$_SDFF_PP0_/D``  ``u_filter.g_way[1].g_half[1].u_bank.u_ram/rd_out[26]``  287.3
``u_filter.clear_way_q[2]$_SDFF_PP0_/D``  ``u_filter.g_way[1].g_half[1].u_bank.u_ram/rd_out[26]``  288.2
``u_filter.clear_way_q[0]$_SDFF_PP0_/D``  ``u_filter.g_way[0].g_half[1].u_bank.u_ram/rd_out[26]``  359.8
========================================  =======================================================  ==========

The cycle keeps 217.0 ps against 150 ps, so the reserve is met.

6 Method and limits
===================

The run's path reports list output pins only, so each net delay is folded into
the cell that it drives. The paths of Tables 2 and 4 were therefore re-timed
with OpenSTA (``sta``) by ``scripts/timing_paths.tcl``, which reads the run's
netlist, parasitics of the corner and effective constraints and writes nothing
into the run folder. Each re-timed slack agreed with the run's to within 1 ps.

Hold paths are given without stages, and the TT corner is not excerpted. Paths
through the SRAMs rest on typical-only timing views and are estimates.
