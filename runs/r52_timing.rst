Run r52 timing excerpt
======================

Run r52 times ``shavano_mir`` in the func and shift modes at the SS, TT and FF
corners (core_clk 0.909 ns, ring_clk 5 ns in func). The figures below are read
from the endpoint tables (``sta.tsv``) of the sign-off run in
``build/signoff/shavano_mir_1100``, in which every timed endpoint is listed
with the worst path that ends at it. Slacks and delays are in ps.

1 Worst setup paths, func mode at SS
====================================

Table 1 lists the 5 endpoints with the least setup slack.

===  ====================================  ==============================================  ==========  =====
No.  Endpoint                              Startpoint                                      Slack (ps)  Cells
===  ====================================  ==============================================  ==========  =====
1    ``u_walker.rpl_data[66]$_DFF_P_/D``   ``u_walker.g_entry[0].stored[359]$_DFF_P_/QN``  68.8        16
2    ``u_walker.rpl_data[68]$_DFF_P_/D``   ``u_walker.g_entry[0].stored[337]$_DFF_P_/QN``  69.8        16
3    ``u_walker.rpl_data[65]$_DFF_P_/D``   ``u_walker.g_entry[0].stored[337]$_DFF_P_/QN``  72.1        16
4    ``u_walker.rpl_data[135]$_DFF_P_/D``  ``u_walker.g_entry[0].stored[120]$_DFF_P_/QN``  72.3        15
5    ``u_walker.rpl_data[83]$_DFF_P_/D``   ``u_walker.g_entry[0].stored[310]$_DFF_P_/QN``  72.3        16
===  ====================================  ==============================================  ==========  =====

Table 2 gives the 3 largest cell delays and the 2 largest net delays of each
path in Table 1. The first cell delay of a path is the clock-to-output delay of
its startpoint.

===  =====  ==========  ========================================================================================================================
No.  Stage  Delay (ps)  Where
===  =====  ==========  ========================================================================================================================
1    cell   83.2        ``u_walker.g_entry[0].stored[359]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
1    cell   59.0        ``_064135_`` (OR3x2_ASAP7_75t_L)
1    cell   54.3        ``_064436_`` (AO332x1_ASAP7_75t_R)
1    net    17.0        ``net186`` from ``load_slew186`` (BUFx3_ASAP7_75t_L) to ``rebuffer4178`` (INVx2_ASAP7_75t_L)
1    net    1.1         ``_026647_`` from ``_064135_`` (OR3x2_ASAP7_75t_L) to ``_064136_`` (INVx2_ASAP7_75t_L)
2    cell   148.1       ``u_walker.g_entry[0].stored[337]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
2    cell   66.2        ``_064447_`` (AO332x1_ASAP7_75t_R)
2    cell   54.8        ``_064448_`` (AO32x1_ASAP7_75t_L)
2    net    3.9         ``_004280_`` from ``u_walker.g_entry[0].stored[337]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``_063845_`` (INVx1_ASAP7_75t_SL)
2    net    2.2         ``_026938_`` from ``_064426_`` (AND2x2_ASAP7_75t_L) to ``_064427_`` (INVx2_ASAP7_75t_L)
3    cell   148.1       ``u_walker.g_entry[0].stored[337]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
3    cell   74.6        ``_064428_`` (AO332x1_ASAP7_75t_R)
3    cell   51.7        ``_063971_`` (XNOR2x2_ASAP7_75t_L)
3    net    3.9         ``_004280_`` from ``u_walker.g_entry[0].stored[337]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``_063845_`` (INVx1_ASAP7_75t_SL)
3    net    2.2         ``_026938_`` from ``_064426_`` (AND2x2_ASAP7_75t_L) to ``_064427_`` (INVx2_ASAP7_75t_L)
4    cell   164.7       ``u_walker.g_entry[0].stored[120]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
4    cell   78.2        ``_062630_`` (XNOR2x2_ASAP7_75t_R)
4    cell   64.8        ``_062631_`` (XNOR2x2_ASAP7_75t_R)
4    net    5.2         ``_004063_`` from ``u_walker.g_entry[0].stored[120]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``_062630_`` (XNOR2x2_ASAP7_75t_R)
4    net    1.2         ``_026630_`` from ``_064118_`` (AND2x2_ASAP7_75t_L) to ``_064119_`` (INVx2_ASAP7_75t_L)
5    cell   162.5       ``u_walker.g_entry[0].stored[310]$_DFF_P_`` (SDFHx1_ASAP7_75t_R)
5    cell   54.6        ``_064532_`` (AO332x1_ASAP7_75t_R)
5    cell   53.2        ``_064088_`` (OR3x2_ASAP7_75t_SL)
5    net    5.9         ``_004253_`` from ``u_walker.g_entry[0].stored[310]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) to ``_063671_`` (INVx1_ASAP7_75t_SL)
5    net    2.6         ``_026600_`` from ``_064088_`` (OR3x2_ASAP7_75t_SL) to ``_064089_`` (INVx1_ASAP7_75t_SL)
===  =====  ==========  ========================================================================================================================

2 Worst setup path, shift mode at SS
====================================

Table 3 gives the shift endpoint with the least setup slack, and Table 4 its
largest stages.

===  =====================================================  ====================================  ==========  =====
No.  Endpoint                                               Startpoint                            Slack (ps)  Cells
===  =====================================================  ====================================  ==========  =====
1    ``u_regs.u_ring.u_core_reset_sync.meta$_SDFF_PP0_/D``  ``u_core_rst.stage2_n$_DFF_PN0_/QN``  706.0       4
===  =====================================================  ====================================  ==========  =====

===  =====  ==========  ==================================================================================================================
No.  Stage  Delay (ps)  Where
===  =====  ==========  ==================================================================================================================
1    cell   68.9        ``u_core_rst.stage2_n$_DFF_PN0_`` (DFFASRHQNx1_ASAP7_75t_SL)
1    cell   38.2        ``_055247_`` (BUFx3_ASAP7_75t_R)
1    cell   35.0        ``_089721_`` (AND2x2_ASAP7_75t_R)
1    net    2.2         ``_017764_`` from ``_055247_`` (BUFx3_ASAP7_75t_R) to ``_089721_`` (AND2x2_ASAP7_75t_R)
1    net    0.2         ``_011344_`` from ``u_core_rst.stage2_n$_DFF_PN0_`` (DFFASRHQNx1_ASAP7_75t_SL) to ``_053077_`` (INVx1_ASAP7_75t_R)
===  =====  ==========  ==================================================================================================================

3 Worst hold paths, func mode at FF
===================================

Table 5 lists the 5 endpoints with the least hold slack.

===  =======================================  =================  ==========
No.  Endpoint                                 Startpoint         Slack (ps)
===  =======================================  =================  ==========
1    ``u_receiver.port_flit[105]$_DFF_P_/D``  ``lrx_flit[105]``  4.7
2    ``u_receiver.port_flit[83]$_DFF_P_/D``   ``lrx_flit[83]``   5.3
3    ``u_receiver.port_flit[112]$_DFF_P_/D``  ``lrx_flit[112]``  5.8
4    ``u_receiver.port_flit[107]$_DFF_P_/D``  ``lrx_flit[107]``  6.4
5    ``u_receiver.port_flit[93]$_DFF_P_/D``   ``lrx_flit[93]``   7.4
===  =======================================  =================  ==========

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
Register to register, u_capture      2323             107.6             2323            14.7
Register to register, u_core_rst     1                736.9             1               22.6
Register to register, u_filter       4154             84.3              4159            13.7
Register to register, u_mirror       7967             178.3             8236            13.9
Register to register, u_receiver     2580             112.6             2580            15.0
Register to register, u_regs.u_core  1394             91.1              1394            15.2
Register to register, u_regs.u_ring  264              4212.1            302             18.4
Register to register, u_ring_rst     1                4832.3            1               21.3
Register to register, u_sender       2196             76.7              2279            15.2
Register to register, u_walker       4576             68.8              4576            13.8
SRAM read                            627              112.6             264             173.3
SRAM write                           2441             91.4              2441            16.5
Input port                           472              101.6             476             4.7
Output port                          438              129.3             438             55.3
Crossing                             82               706.0             0               no check
===================================  ===============  ================  ==============  ===============

Crossing paths have no hold check, because the constraints give them
set_false_path -hold.

5 Filter SRAM-to-register cycle
===============================

The filter reads its 4 banks and registers the result in ``u_filter.rsp_dup_q``
and ``u_filter.clear_way_q`` in one core cycle. Table 7 gives the worst path to
each of these registers. The worst path to every one of these registers starts
at a bank read data pin, so the least of their slacks is the cycle's slack.

========================================  =============================================  ==========
Endpoint                                  Startpoint                                     Slack (ps)
========================================  =============================================  ==========
``u_filter.rsp_dup_q$_SDFF_PP0_/D``       ``u_filter.g_way[3].u_bank.u_ram/rd_out[27]``  112.6
``u_filter.clear_way_q[3]$_SDFF_PP0_/D``  ``u_filter.g_way[2].u_bank.u_ram/rd_out[15]``  152.9
``u_filter.clear_way_q[2]$_SDFF_PP0_/D``  ``u_filter.g_way[0].u_bank.u_ram/rd_out[16]``  169.7
``u_filter.clear_way_q[1]$_SDFF_PP0_/D``  ``u_filter.g_way[0].u_bank.u_ram/rd_out[16]``  191.8
``u_filter.clear_way_q[0]$_SDFF_PP0_/D``  ``u_filter.g_way[0].u_bank.u_ram/rd_out[16]``  193.2
========================================  =============================================  ==========

The cycle keeps 112.6 ps. This design keeps no reserve on it, so the figure is
only recorded.

6 Method and limits
===================

The run's path reports list output pins only, so each net delay is folded into
the cell that it drives. The paths of Tables 2 and 4 were therefore re-timed
with OpenSTA (``sta``) by ``scripts/timing_paths.tcl``, which reads the run's
netlist, parasitics of the corner and effective constraints and writes nothing
into the run folder. Each re-timed slack agreed with the run's to within 1 ps.

Hold paths are given without stages, and the TT corner is not excerpted. Paths
through the SRAMs rest on typical-only timing views and are estimates.
