.. ============================================================================
.. r4_notch_pins.rst : link pins against strap ends at the notch
.. ============================================================================

=====================================
Runs r4 and r5: notch pins and grid
=====================================

1 Result
========

With the SRAMs on the M4 pitch (run r4) the route closed down to six
violations, all on M5 at the north-facing notch edge:

.. code-block:: text

   violation type: Corner Spacing
     srcs: net:ltx_flit[18] net:VSS
     bbox = (222.6960, 100.4630) - (222.7200, 100.4960) on Layer M5
   violation type: Metal Spacing
     srcs: net:ltx_flit[69] net:VSS
     bbox = (249.7440, 100.4630) - (249.7680, 100.4960) on Layer M5

2 Cause
=======

The core M5 straps end 33 nm below the ``ltx_*`` pins, which stand 0.1 um
inside the notch edge. The pin placer skips tracks beside supply shapes that
reach within one pin length and one spacing of the edge, but it left out the
0.1 um gap and took the LEF spacing of 24 nm, which is smaller than the end
and corner rules. A strap that stopped just outside that depth was missed,
and four pins landed 24 nm beside one.

The grid also warned of removed vias along the reservation and queue-pointer
banks:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (98.7720 um, 130.4050 um) for VDD
   [WARNING PDN-0257] Rails beside macro u_mirror.u_qp_bank.u_ram have no via up over two pitches
   of the straps: VDD (93.9600, 130.4010) - (114.9120, 130.4190) on M2 (1 in all).

The rail under each bank lies 60 nm outside the 2 um halo of the SRAM grid,
and its via stacks reached into it.

3 Fix
=====

The pin placer now counts the gap and one track pitch into the depth it
searches for supply shapes (``flow/floorplan.tcl``), and the SRAM grid takes
a halo of 1 um instead of the placement halo of 2 um (``flow/pdn.tcl``).
Both changes were tried in a scratch copy of the flow. The table below gives
the effect.

======================================= ========== ==========
Figure                                  r4         r5
======================================= ========== ==========
Router violations                       6          0
PDN-0195 and PDN-0257 warnings          8          0
PDN-0110 warnings (M4 to M5, rsv bank)  61         61
Setup slack after routing (ps)          +66.9      +91.1
Hold slack after routing (ps)           +13.5      +13.4
======================================= ========== ==========

4 Open points
=============

The 61 missing M4 to M5 vias stay. They lie where the last core M5 strap
overlaps the reservation bank's VDD pins by 22 nm at its east edge, too
little for a cut, and the bank's other SRAM straps still join every pin.
The drop analysis flags the queue-pointer bank (PSM-9101, 3.6% of its supply
pin area not joined to a source).
