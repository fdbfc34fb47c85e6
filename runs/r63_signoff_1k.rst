.. ============================================================================
.. r63_signoff_1k.rst : sign-off of the derivative's database, run r63
.. ============================================================================

==================================================
Run r63: sign-off of the derivative's database
==================================================

1 Result
========

Run r63 is ``signoff run signoff/shavano_mir_1k.toml --record -j 8`` on the
ECO database of run r62, with the locked limits that give the four macro
types of the derivative their powers and fix its outline as a goal. The
bench of runs ``range_drain`` and ``range_order`` was merged while the run
was under way, and its function checks gave the same figures in a run of
their own (lines, branches and mutants as below).

::

  SIGNOFF PASS shavano_mir_1k: 29 passed; not applicable: frozen, antenna, levels, faults, record

The table gives the main figures beside those of run r59, the first full
pass on run r57's database.

================================== ============================= =============================
Figure                             Run r59 (database r57)        Run r63 (database r62)
================================== ============================= =============================
Verdict                            FAIL, power and ir not run    PASS, 29 passed
Setup at SS, func                  +85.3 ps                      +120.8 ps
Hold at FF, func and shift         +12.1 ps                      +11.8 ps
Scan shift setup at SS             +724.1 ps                     +760.1 ps
Clock slew at registers, TT        28.6 ps                       28.7 ps
Port register skew, core_clk, SS   16.5 ps                       17.3 ps
Power at TT, workload              not judged                    141.49 mW
Leakage in that power              not judged                    3.70 mW
Static drop VSS, VDD               not judged                    1.27%, 0.82%
Standard-cell area                 11,961.2 um2                  11,259.5 um2
Placed cells                       79,080                        70,618
Signal wire                        1,167,150 um                  1,163,387 um
Mutants (all)                      see section 3                 27 of 30 caught
Mutants (control)                  20 of 20                      20 of 20
Lines, branches covered            99.31%, 98.64%                99.31%, 98.64%
DRC markers, router violations     0, 0                          0, 0
================================== ============================= =============================

The worst setup paths run from ``u_walker.pointer_ahead`` through 20 cells
to ``u_walker.select_posted``, and the worst hold ends are the filter's and
the mirror's SRAM write-data pins (``runs/r63_timing.rst``, by class).

2 Project checks on the database
================================

The project's own checks ran on the same database in this checkout.

========================== ============================================================================
Check                      Result
========================== ============================================================================
``make scan-sim``          PASS: 17 chains in the order of run r62, core 950 to 951 flops, ring 159,
                           15,371 of 15,371 scan flops shifted, 116 spare flops apart
``make xcheck``            PASS: 3 four-state runs and one random start, 8,331 core_clk and 1,853
                           ring_clk edges, no unknown control output
``make measure-targets``   PASS, 8 items: start 51.80%, SLVT 3.36%, core port skew 19.3 ps at SS and
                           FF, ring port skew 4.1 ps at SS and 6.4 ps at FF, one root load each
``make check-floorplan``   PASS: outline, notch, channels, pins, 28 macros, 17 chains of 950 to 951
                           and 159 flops as stitched at placement
``make macro-vias``        PASS
``make hold-census``       1,314 hold buffers and 299 scan-input buffers (run r62)
========================== ============================================================================

SRAM clock slew by bank group, from the sign-off parasitics
(``make sram-clock-slew TIMING_SIGNOFF=build/signoff/shavano_mir_1k``):

=================== ===== ================ ================ =================
Bank group          Banks Slew at TT (ps)  Slew at SS (ps)  Arrival at TT (ps)
=================== ===== ================ ================ =================
Context group 0     4     19.7 to 20.4     26.2 to 26.9     247.4 to 249.0
Context group 1     4     19.8 to 20.7     26.3 to 27.2     247.0 to 248.2
Context group 2     4     19.5 to 20.4     26.0 to 27.0     241.1 to 248.8
Context group 3     4     20.4 to 23.0     27.0 to 29.6     249.3 to 251.9
Filter log          8     19.2 to 44.6     25.7 to 50.3     228.3 to 243.7
Queue pointers      1     19.7             26.5             242.0
Reservations        1     19.0             25.8             240.7
Replay              2     20.3 to 21.0     27.1 to 27.7     240.3 to 240.9
=================== ===== ================ ================ =================

Every bank stays under the registers' 60 ps. The filter bank
``g_way[0].g_half[1]`` reads 44.6 ps at TT, against 26.2 ps for the worst
bank of run r57; the other seven filter banks read 19.2 to 25.3 ps.

3 Mutants
=========

Sign-off drew the same 30 mutants as in runs r58 and r59. It caught 27
(one of them by the watchdog), proved one equivalent, set two aside, and
three survived: the queue-pointer bank's write enable stuck at 1 (17), the
sender's ``load0_take`` term (20), and the lost reset of
``u_mirror.bus_confirm`` (23). Run r59 proved mutant 23 equivalent and
gave 28 of 30; here sign-off's proof of it gave no verdict, so it counts
as a survivor. Release 2.0 behaved the same way in a
``make signoff`` from a clean clone of 3c43a39 (28 of 30). Mutants 17 and
20 are taken up in run r61.

4 What was not checked
======================

Sign-off's DRC ran the deck on its sample of 212 of the 1,058 windows; the
further seeds are run r66. The SRAMs' timing and power rest on typical-only
views, as sign-off notes.
