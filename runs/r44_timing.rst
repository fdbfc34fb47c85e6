Run r44 timing excerpt
======================

Run r44 times ``shavano_mir`` in the func and shift modes at the SS, TT and FF
corners (core_clk 1.111 ns, ring_clk 5 ns in func). The figures below are read
from the endpoint tables (``sta.tsv``) of the sign-off run in
``build/signoff/shavano_mir_metal_eco``, in which every timed endpoint is
listed with the worst path that ends at it. Slacks and delays are in ps.

1 Worst setup paths, func mode at SS
====================================

Table 1 lists the 5 endpoints with the least setup slack.

===  =====================================  =============================================  ==========  =====
No.  Endpoint                               Startpoint                                     Slack (ps)  Cells
===  =====================================  =============================================  ==========  =====
1    ``u_sender.next_q[9]$_SDFFE_PP0P_/D``  ``u_receiver.fo_active$_SDFF_PP0_/QN``         113.4       20
2    ``u_walker.select_word[9]$_DFF_P_/D``  ``u_walker.pointer_group[1]$_SDFFE_PP0P_/QN``  119.7       20
3    ``u_sender.resend_q[8]$_SDFF_PP0_/D``  ``u_receiver.fo_active$_SDFF_PP0_/QN``         120.7       21
4    ``u_sender.resend_q[1]$_SDFF_PP0_/D``  ``u_receiver.fo_active$_SDFF_PP0_/QN``         124.7       26
5    ``u_sender.resend_q[7]$_SDFF_PP0_/D``  ``u_receiver.fo_active$_SDFF_PP0_/QN``         124.9       26
===  =====================================  =============================================  ==========  =====

Table 2 gives the 3 largest cell delays and the 2 largest net delays of each
path in Table 1. The first cell delay of a path is the clock-to-output delay of
its startpoint.

===  =====  ==========  ==============================================================================================
No.  Stage  Delay (ps)  Where
===  =====  ==========  ==============================================================================================
1    cell   97.0        ``u_receiver.fo_active$_SDFF_PP0_`` (SDFHx1_ASAP7_75t_R)
1    cell   73.0        ``load_slew671`` (BUFx2_ASAP7_75t_SL)
1    cell   65.0        ``_056919_`` (AO332x1_ASAP7_75t_R)
1    net    16.8        ``net141`` from ``load_slew141`` (BUFx3_ASAP7_75t_SL) to ``_052662_`` (AND2x2_ASAP7_75t_SL)
1    net    2.9         ``_017542_`` from ``_054613_`` (INVx2_ASAP7_75t_L) to ``_056889_`` (OR2x2_ASAP7_75t_R)
2    cell   113.4       ``u_walker.pointer_group[1]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R)
2    cell   81.1        ``load_slew1571`` (BUFx3_ASAP7_75t_R)
2    cell   75.4        ``_082879_`` (OA331x1_ASAP7_75t_R)
2    net    5.0         ``net1571`` from ``load_slew1571`` (BUFx3_ASAP7_75t_R) to ``_082879_`` (OA331x1_ASAP7_75t_R)
2    net    3.9         ``_033999_`` from ``_071070_`` (OR3x1_ASAP7_75t_L) to ``load_slew1571`` (BUFx3_ASAP7_75t_R)
3    cell   97.0        ``u_receiver.fo_active$_SDFF_PP0_`` (SDFHx1_ASAP7_75t_R)
3    cell   73.0        ``load_slew671`` (BUFx2_ASAP7_75t_SL)
3    cell   66.5        ``_057096_`` (AO332x1_ASAP7_75t_R)
3    net    16.8        ``net141`` from ``load_slew141`` (BUFx3_ASAP7_75t_SL) to ``_052662_`` (AND2x2_ASAP7_75t_SL)
3    net    2.5         ``net671`` from ``load_slew671`` (BUFx2_ASAP7_75t_SL) to ``load_slew141`` (BUFx3_ASAP7_75t_SL)
4    cell   97.0        ``u_receiver.fo_active$_SDFF_PP0_`` (SDFHx1_ASAP7_75t_R)
4    cell   73.0        ``load_slew671`` (BUFx2_ASAP7_75t_SL)
4    cell   49.1        ``load_slew141`` (BUFx3_ASAP7_75t_SL)
4    net    16.8        ``net141`` from ``load_slew141`` (BUFx3_ASAP7_75t_SL) to ``_052662_`` (AND2x2_ASAP7_75t_SL)
4    net    2.5         ``net671`` from ``load_slew671`` (BUFx2_ASAP7_75t_SL) to ``load_slew141`` (BUFx3_ASAP7_75t_SL)
5    cell   97.0        ``u_receiver.fo_active$_SDFF_PP0_`` (SDFHx1_ASAP7_75t_R)
5    cell   73.0        ``load_slew671`` (BUFx2_ASAP7_75t_SL)
5    cell   49.1        ``load_slew141`` (BUFx3_ASAP7_75t_SL)
5    net    16.8        ``net141`` from ``load_slew141`` (BUFx3_ASAP7_75t_SL) to ``_052662_`` (AND2x2_ASAP7_75t_SL)
5    net    2.5         ``net671`` from ``load_slew671`` (BUFx2_ASAP7_75t_SL) to ``load_slew141`` (BUFx3_ASAP7_75t_SL)
===  =====  ==========  ==============================================================================================

2 Worst setup path, shift mode at SS
====================================

Table 3 gives the shift endpoint with the least setup slack, and Table 4 its
largest stages.

===  =====================================================  ====================================  ==========  =====
No.  Endpoint                                               Startpoint                            Slack (ps)  Cells
===  =====================================================  ====================================  ==========  =====
1    ``u_regs.u_ring.u_core_reset_sync.meta$_SDFF_PP0_/D``  ``u_core_rst.stage2_n$_DFF_PN0_/QN``  883.2       4
===  =====================================================  ====================================  ==========  =====

===  =====  ==========  ===============================================================================================================================
No.  Stage  Delay (ps)  Where
===  =====  ==========  ===============================================================================================================================
1    cell   60.3        ``_088690_`` (AND2x2_ASAP7_75t_R)
1    cell   49.5        ``u_core_rst.stage2_n$_DFF_PN0_`` (DFFASRHQNx1_ASAP7_75t_SL)
1    cell   47.7        ``_052640_`` (INVx1_ASAP7_75t_R)
1    net    3.3         ``_015579_`` from ``_052640_`` (INVx1_ASAP7_75t_R) to ``_088690_`` (AND2x2_ASAP7_75t_R)
1    net    1.0         ``_051619_`` from ``_088690_`` (AND2x2_ASAP7_75t_R) to ``u_regs.u_ring.u_core_reset_sync.meta$_SDFF_PP0_`` (SDFHx1_ASAP7_75t_R)
===  =====  ==========  ===============================================================================================================================

3 Worst hold paths, func mode at FF
===================================

Table 5 lists the 5 endpoints with the least hold slack.

===  =====================================  ===================  ==========
No.  Endpoint                               Startpoint           Slack (ps)
===  =====================================  ===================  ==========
1    ``u_filter.port_key_q[14]$_DFF_P_/D``  ``flt_req_cid[14]``  10.8
2    ``u_filter.port_key_q[5]$_DFF_P_/D``   ``flt_req_cid[5]``   10.8
3    ``u_filter.port_key_q[15]$_DFF_P_/D``  ``flt_req_cid[15]``  11.1
4    ``u_filter.port_key_q[19]$_DFF_P_/D``  ``flt_req_qid[3]``   11.2
5    ``u_filter.port_key_q[7]$_DFF_P_/D``   ``flt_req_cid[7]``   11.2
===  =====================================  ===================  ==========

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
Register to register, u_capture      2319             136.6             2319            14.7
Register to register, u_core_rst     1                949.3             1               25.7
Register to register, u_filter       4154             158.0             4158            14.7
Register to register, u_mirror       8207             277.5             8058            14.1
Register to register, u_receiver     2579             149.8             2579            16.2
Register to register, u_regs.u_core  1394             199.0             1394            16.3
Register to register, u_regs.u_ring  264              4231.9            302             18.8
Register to register, u_ring_rst     1                4832.5            1               21.2
Register to register, u_sender       2126             113.4             2269            14.5
Register to register, u_walker       4522             119.7             4526            14.3
SRAM read                            309              287.8             444             178.7
SRAM write                           2441             196.8             2441            11.9
Input port                           609              188.0             470             10.8
Output port                          438              223.2             438             60.2
Crossing                             82               883.2             0               no check
===================================  ===============  ================  ==============  ===============

Crossing paths have no hold check, because the constraints give them
set_false_path -hold.

5 Filter SRAM-to-register cycle
===============================

The filter reads its 4 banks and registers the result in ``u_filter.rsp_dup_q``
and ``u_filter.clear_way_q`` in one core cycle, which must keep 150 ps of setup
slack at SS. Table 7 gives the worst path to each of these registers. The worst
path to some of these registers starts elsewhere, so the cycle was re-timed
from the bank read data pins alone.

========================================  =============================================  ==========
Endpoint                                  Startpoint                                     Slack (ps)
========================================  =============================================  ==========
``u_filter.rsp_dup_q$_SDFF_PP0_/D``       ``u_filter.g_way[0].u_bank.u_ram/rd_out[18]``  287.8
``u_filter.clear_way_q[0]$_SDFF_PP0_/D``  ``u_filter.g_way[0].u_bank.u_ram/rd_out[18]``  318.3
``u_filter.clear_way_q[1]$_SDFF_PP0_/D``  ``u_filter.g_way[0].u_bank.u_ram/rd_out[18]``  346.8
``u_filter.clear_way_q[3]$_SDFF_PP0_/D``  ``u_core_rst.stage2_n$_DFF_PN0_/QN``           354.8
``u_filter.clear_way_q[2]$_SDFF_PP0_/D``  ``u_filter.g_way[0].u_bank.u_ram/rd_out[18]``  355.1
========================================  =============================================  ==========

The cycle keeps 287.8 ps against 150 ps, so the reserve is met.

6 Method and limits
===================

The run's path reports list output pins only, so each net delay is folded into
the cell that it drives. The paths of Tables 2 and 4 were therefore re-timed
with OpenSTA (``sta``) by ``scripts/timing_paths.tcl``, which reads the run's
netlist, parasitics of the corner and effective constraints and writes nothing
into the run folder. Each re-timed slack agreed with the run's to within 1 ps.

Hold paths are given without stages, and the TT corner is not excerpted. Paths
through the SRAMs rest on typical-only timing views and are estimates.
