.. ============================================================================
.. r7_grid_and_channels.rst : bump-matched grid, pin channels and scan hold
.. ============================================================================

==================================================
Runs r7 to r11: supply grid, pin channels and hold
==================================================

1 Result
========

Run r11 routed with no router violation, a setup slack of +105.0 ps and a
hold slack of +14.9 ps after extraction at the slow and fast corners, and a
static drop estimate of 1.80% on VDD and 1.78% on VSS at SS. Four runs
before it failed or missed, each for a cause of its own. The table gives the
figures of the last stage that each run reached.

===== ================================= ========== ========== ======== ============ ==========
Run   Change                            Stage      Setup ps   Hold ps  Router DRC   Drop VDD
===== ================================= ========== ========== ======== ============ ==========
r7    grid matched to the bump array    route      +48.5      +12.0    stopped      not run
r8    SRAM origins on M4 and M5 tracks  tree       +46.3      +10.0    not run      not run
r9    SRAM grid halo back to 2 um       final      -12.1      +10.6    18           1.96%
r10   mirror read merge, scan hold      global rt. -233.1     +10.0    not run      not run
r11   pin channels found again          final      +105.0     +14.9    0            1.80%
===== ================================= ========== ========== ======== ============ ==========

2 Supply grid
=============

The bump array places 16 um pads on a 50 um grid for each rail, but the M9
straps stood on a 43.2 um pitch. A pad was kept only where a strap of its
rail ran under it, so 24 of the 30 VDD pads found none. An estimate on the
placed design with the sign-off's feed points gave:

.. code-block:: text

   Worstcase IR drop: 1.38e-01 V
   Percentage drop  : 19.74 %

The M9 straps now follow the bumps, three of each rail under every pad
(``flow/pdn.tcl``), which took the estimate to 5.1%. M8 straps of 2 um at a
10.8 um pitch and M7 at 10.8 um took it to 2.7%. The rest lay in the densest
logic cluster (57% of its area filled with cells, 333 flops in 27 x 25 um),
where the M2 to M5 via stacks carried the current. Core M5 straps at 2.7 um
instead of 5.4 um took that to 1.9%. A denser M6 gained 0.3 points more and
was left out, because it takes M6 routing tracks.

3 Pin channels
==============

Run r7 stopped in detailed routing on the same 2,982 SRAM pins as run r1,
because the alignment of the SRAM origins to the M4 tracks described in
``r1_pin_access.rst`` was not in the floorplan script. The origins are now
moved to the M4 track of their pins in y and to the M5 track in x. Whether
the x alignment alone is needed was not tested.

The x alignment narrowed each pin channel by a fraction of a micron, and the
floorplan found channels only at exactly 12 um. No channel got its blockage
(``pin channels 0`` in the log), cells filled them, run r8 overflowed three
global-route edges beside the bank pins, and in run r10 the walker's entry
multiplexer ran through cells in three channels:

.. code-block:: text

   _064774_/Y (AO32x2)    157.1 ps   placed at ( 70.6, 3.5) um, channel of pair 1
   _064775_/Y (INVx2)     350.4 ps   placed at (113.6, 3.2) um, channel of pair 2
   slack                 -233.1 ps

Channels are now found within 0.5 um of their width, and
``scripts/check_floorplan`` fails a layout without them. An east-facing
bank also keeps 0.1 um from its west neighbour, because the alignment left
gaps of 40 nm between abutting banks' M4 blockages (six of the 18 router
violations of run r9). The other twelve lay where notch pins met M5 strap
ends under the corner and end-of-line rules. The pin placer now searches two
M5 pitches further for strap ends.

4 Scan hold
===========

Every flop output drives its functional loads and the next scan input. Hold
repair after the tree put the delay for a scan input ahead of both, so one
word of the mirror read carried nine hold buffers (310 ps) on its way to the
walker in run r9. Each scan input that misses hold now gets a buffer of its
own before hold repair (``flow/cts.tcl``), 2,376 in run r11, and hold
repair added 3,920 buffers instead of 5,000.

5 Open points
=============

The drop estimate uses the router's default activity and the slow corner.
Sign-off judges the drop at its own workload activity (section 4 of
``runs/r12_signoff.rst``). The 61 missing M4 to M5 vias at the reservation
bank remain, as in run r5.
