.. ============================================================================
.. r2_sram_clock.rst : SRAM clock pins on the register tree
.. ============================================================================

=====================================
Runs r2 and r3: SRAM clocks
=====================================

1 Result
========

With the stock tree the 20 SRAMs sit on a macro tree of their own. In r2
their clock pins were taken off before the tree and each was joined to the
nearest ungated register leaf afterwards. Hold then failed badly at the
SRAM inputs:

.. code-block:: text

   u_mirror.g_group\[0\].g_word\[0\].u_bank.u_ram  on clknet_leaf_9_core_clk  152.1 um from its driver
   0 | ... | -320.841 | -244229.668 | u_mirror.g_group\[0\].g_word\[1\].u_bank.u_ram/wd_in[32]
   [INFO RSZ-0032] Inserted 11720 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

2 Cause
=======

The registers near the north-west banks are behind clock gates, so the
nearest ungated leaf was up to 152 um away. Six SRAMs shared one leaf, and
the long leaf wire clocked them far later than the registers that feed them.

3 Fix
=====

In r3 each SRAM clock pin gets a BUFx4 of its own at the pin before the
tree is built. The tree builder takes the buffer's input as a register sink,
so the SRAM clock arrives with the registers and needs no hand balancing.
At the slow corner, before repair, the SRAM clock pins see 469 to 567 ps
against a register mean of 517.6 ps. The table below compares the clock-tree
stage of the three trees after repair. The r3 column is the final flow, which
also carries the floorplan changes of r4 and r5.

=========================== =============== =============== ===============
Figure                      r1 macro tree   r2 leaf wires   r3 own buffers
=========================== =============== =============== ===============
Hold buffers at the tree    5488            11720           5796
Setup slack (ps)            +51.4           -10.6           +108.4
Hold slack (ps)             +10.0           -195.3          +10.0
=========================== =============== =============== ===============

4 Open points
=============

The four banks of context group 0 have their clock pin at the top of the
macro, against the core edge and inside a pin channel without rows, so their
buffer stands about 80 um away below the bank. Their clock slew is 89 ps at
the slow corner even with the double-width rule on that net, against the
sign-off limit of 60 ps at the typical corner. Mirroring those banks
vertically in the floorplan would bring the pin next to a row.
