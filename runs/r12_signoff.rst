.. ============================================================================
.. r12_signoff.rst : full sign-off runs of the routed block
.. ============================================================================

===============================================
Runs r12, r14, r16 and r18: full sign-off runs
===============================================

1 Result
========

Run r12 was the first full run of the sign-off command on a routed database
(run r11). It failed in four checks. Run r14, on run r13, failed none: every
check passed or did not apply except the mutants, which stood in the
pending list. Run r16 is the run of the frozen RTL (section 5).

=============== ==================================== =========================================
Check           r12                                  r14
=============== ==================================== =========================================
crossings       FAIL, raw core reset at 148 gates    pass
slack           FAIL, shift outputs -1.32 ns at SS   pass, setup +47.3 ps, hold +14.7 ps
exceptions      FAIL, 10 of 20 without a reason      pass
mutants         open, 22 of 30                       open, 21 of 30
ir              pass                                 pass, 1.29%
drc, lvs        pass                                 pass
record          error, no recorded row               not judged, figures written
lock            pass                                 not judged, run outside the project folder
Verdict         SIGNOFF FAIL                         SIGNOFF OPEN
=============== ==================================== =========================================

2 Raw reset
===========

.. code-block:: text

   fail reset/core_rst_n: core_rst_n reaches u_sender.u_out_gate.u_icg.ENA, which is no
   flip-flop, core_rst_n reaches u_sender.u_skid0_gate.u_icg.ENA, which is no flip-flop,
   ... and 145 more

Every ready and valid output was the AND of its register, the raw reset and
the synchronizer output, and the same enable reached the sender's clock
gates. The synchronizer's second stage is cleared asynchronously by the
reset, so it alone now gates the outputs, and the raw reset reaches only the
two synchronizer flops (``rtl/mir_reset_sync.sv``). The same change removed
the path behind the slack failure:

.. code-block:: text

   fail output_setup/shift/SS: -1.321 ns (at least 0), core_rst_n to ltx_valid;
   6 of 438 endpoints miss, by 7.589 ns in all

In shift mode the bound of 1,111 ps from the raw reset to the handshake
outputs met the 2 ns output budget of the tester. The bound is gone from both
constraint files with the path it served.

3 Exceptions
============

Ten exceptions shared one comment for a group, and the check wants a reason
right above or after each. Every exception now has its own. Its second item,
exceptions that match no path, named lines that the run had not read: the
constraint files were edited while the run was going, so that item of r12 is
void. In r14 both items passed.

4 Drop and timing
=================

Sign-off read a static drop of 1.29% (9.0 mV) at its workload activity, with
103.0 mW in all, against the limit of 3%, and the flow's own estimate for the
same layout was 1.68% at the slow corner. Setup slack was +47.3 ps at SS and
hold slack +14.7 ps at FF. The flow's extracted timing gave +36.5 ps and
+14.9 ps, so the flow reads setup about 11 ps pessimistic here. The filter's
SRAM-to-register cycle kept 356 ps (flow figure, reserve 150 ps). Paths
through the SRAMs rest on their typical-only timing views and are estimates.

5 Frozen RTL
============

The frozen RTL (commit 158c05b, layout run r15) adds the ring node's idle
alignment after reset, and the bench adds the run ``directed``. Run r16
failed one item of one check:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold16991/A 0.3208 ns (at most 0.32)

The flow's own extraction read that input under the limit. The routed
repair stage (``flow/eco.tcl``) now keeps 5% of each slew and load limit in
hand. On run r15 it resized one cell and routed with no violation (run r17),
and the sign-off configuration reads its database and GDS. Run r18 passed.

================= ================== ==================
Figure            r16                r18
================= ================== ==================
Setup, func SS    +134.2 ps          +134.2 ps
Hold, FF          +10.4 ps           +10.4 ps
Slew items        11 of 13           13 of 13
Static drop       1.29%              1.29%
Mutants           29 of 30, 20 of 20 29 of 30, 20 of 20
Coverage          99.3%, 98.6%       99.3%, 98.6%
Verdict           SIGNOFF FAIL       SIGNOFF PASS
================= ================== ==================

.. code-block:: text

   SIGNOFF PASS shavano_mir: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The record check wrote its first figures to ``runs/signoff.csv`` and judged
nothing, so the next run is the first that compares against them.
