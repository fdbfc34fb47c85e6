.. ============================================================================
.. r1_pin_access.rst : SRAM pins off the M4 tracks
.. ============================================================================

=====================================
Run r1 and r4: SRAM pin access
=====================================

1 Result
========

The first placement reached global route with no overflow, a setup slack of
+54.2 ps and a hold slack of +12.0 ps. Detailed routing then stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_sender.g_replay\[0\].u_bank.u_ram/rd_out[0] (fakeram_256x128).
   2982 pins have none (fakeram7_256x34/addr_in[0] FN: 2, ... fakeram_256x128/we_in N: 5).
   2982 pins of blocks lie on no track of their layer

2 Cause
=======

Every SRAM pin is on M4 at an offset of 0.012 um modulo the M4 pitch of
0.048 um, the same offset as the M4 tracks. A pin therefore sits on a track
only when the macro origin is a whole multiple of 0.048 um. The floorplan
places the macros exactly, and the bottom rows start at y = 1.08 um and
21.08 um, which are half a pitch off. The top rows (116.88, 132.48 and
154.08 um) are on the pitch, so their pins routed. The router option that
moves tracks to pins did not help.

3 Fix
=====

The floorplan rounds each macro's y up to the next multiple of the M4 pitch
before ``place_macro``, so the bottom rows move up by 24 nm and the filter
banks by 40 nm. The halo of 2 um absorbs the move. This change lies in
``flow/floorplan.tcl`` and was tried in a scratch copy of the flow.

The table below compares the two layouts at detailed routing.

===================== ================ ====================
Figure                r1               r4
===================== ================ ====================
SRAM pins without     2982             0
access
Router violations     not routed       6
Setup slack (ps)      +54.2 (global)   +66.9
Hold slack (ps)       +12.0 (global)   +13.5
===================== ================ ====================

The six violations of r4 are the subject of run r5.
