.. ============================================================================
.. r69_mutant_proofs.rst : equivalence proofs of three surviving mutants
.. ============================================================================

=======================================================
Run r69: equivalence proofs of three surviving mutants
=======================================================

1 Result
========

Sign-off's mutant check draws 30 mutants at each level, and the same three
survive the bench at 768 and at 1,024 contexts (run r63 at 1,024). Each
survivor is to be settled by a run that catches it or by a proof that the
mutated RTL equals the RTL at every output port. Run r69 ran the
equivalence checker on each survivor at both levels. None of the three was
proved. Every proof ended without a verdict (exit 2) and with no difference
found, so all three survivors stay open. The check that must fail did so,
with a difference for a known killer in 5 s.

The table gives the verdict of each proof. The times are wall times of the
checker alone, with its inputs already written.

====== ====== ================================== ======================== ========
Mutant Level  Open, reset                        Verdict                  Wall
====== ====== ================================== ======================== ========
17     768    whole block, 4 ticks               no verdict (exit 2)      3,590 s
17     1,024  whole block, 4 ticks               no verdict (exit 2)      3,590 s
17     768    whole block, 4 rounds of both      no verdict (exit 2)      1,190 s
              clocks
17     1,024  whole block, 4 rounds of both      no verdict (exit 2)      1,189 s
              clocks
17     768    whole block, 8 rounds of both      no verdict (exit 2)      889 s
              clocks
17     1,024  whole block, 8 rounds of both      no verdict (exit 2)      898 s
              clocks
20     768    ``u_sender``                       no verdict (exit 2)      1,392 s
20     1,024  ``u_sender``                       no verdict (exit 2)      1,400 s
23     768    ``u_mirror``                       no verdict (exit 2)      885 s
23     1,024  ``u_mirror``                       no verdict (exit 2)      886 s
Killer 768    ``u_sender``                       differs (exit 1)         5 s
====== ====== ================================== ======================== ========

2 Survivors
===========

The sites are those of the RTL at commit e2e616d. ``scripts/mutant_copy``
holds them in a table and writes a copy of the level's sources with one
site edited, into a folder under ``build/``. It fails when the original text
is not found exactly once in its file.

====== ====================== ============================================ =======================================
Mutant Site                   Change                                       Why no port should differ
====== ====================== ============================================ =======================================
17     ``mir_mirror.sv:310``  write enable of ``u_qp_bank`` held at 1      A pointer record is read only during a
                                                                           walk, which ends only with FAILOVER_END
                                                                           or a core reset, and both clear the
                                                                           record's written bit.
20     ``mir_sender.sv:647``  ``(skid_valid_q[1] || pipe_push_base)``      It only loads skid entry 0 when that
                              held at 1 in ``load0_take``                  entry is empty after the edge.
23     ``mir_mirror.sv:70``   reset of ``bus_confirm`` removed             The core reset clears every context
                                                                           bitmap for two edges or more, so a stale
                                                                           confirm acts only on a bit already
                                                                           clear (design review R4-3).
====== ====================== ============================================ =======================================

Mutant 17 ties the ``we`` pin of the wrapper instance ``u_qp_bank``. The
wrapper ``mir_sram_128x64`` has no other instance and passes ``we`` straight
to the SRAM's ``we_in``, so this is the same mutant as one at that pin.

3 Method
========

3.1 Proof set-up
----------------

Each proof compares the RTL (golden) with the mutant copy (candidate). The
golden is the reference that synthesis writes for the equivalence checker,
in word-level cells. The checker takes such cells in its golden only, so the
candidate is the mutant copy lowered to generic gates and flops at the first
bit-level stage of synthesis, with every register kept under its RTL name
and no mapping to library cells. Both designs keep the level's defines.

The settings below are common to every proof.

=============================== ================================================
Setting                         Value
=============================== ================================================
Mode                            reset, in which both designs start from any
                                state and are compared after ``core_rst_n``
                                and ``ring_rst_n`` are held low for 4 ticks
                                (for mutant 17 see section 6.1)
Inputs after the reset          free, ``core_rst_n``, ``ring_rst_n`` and
                                ``scan_en`` included
Clocks                          ``core_clk`` and ``ring_clk``
Clock gates                     taken as the enables of their flops
Glitch rule on clocks, resets   off (both designs have the same gates)
SRAM macros                     black boxes compared at their pins, except
                                where a model is named
Compared                        every output port and every input pin of a
                                black box, in every cycle
=============================== ================================================

Clock gates are taken as enables because a mutant of an enable, such as 20,
loads flops that nothing then reads, which a comparison of the gate's latch
alone shows as a difference.

3.2 Each mutant
---------------

The table gives what stays open in each proof, what is cut out, and the
budget.

====== ================================ ================================ ==================== ==========
Mutant Open                             Black boxes at their pins        Unset registers      Budget
====== ================================ ================================ ==================== ==========
17     the whole block, with the        the other three SRAM types       picked after the     3,600 s,
       queue-pointer SRAM from its                                       reset                1,200 s,
       model (``tb/sram``)                                                                    900 s
20     ``u_sender`` and the top         the six other units and the      picked after the     1,800 s
                                        SRAMs                            reset
23     ``u_mirror`` and the top         the six other units and the      the checker's        1,200 s
                                        SRAMs                            default
====== ================================ ================================ ==================== ==========

The unit proofs hold for the whole block, because the units left as boxes
are the same in both designs and their inputs are compared in every cycle.
Mutant 17 needs the whole block, because its effect is a write into the
SRAM that only a later read can show, and whether such a read comes depends
on the walker. The SRAM's model holds 8,192 bits as flops.

"Picked after the reset" lets the power-up value of a register without a
reset be picked once the reset is seen. It is used for 17 and 20, whose
sites have nothing to do with a reset. Mutant 23 is the loss of a reset,
so its proof keeps the default, because the other setting would excuse the
mutant's own power-up value.

Each pair of levels ran side by side at one thread each (``make
mutant-proof-17 MUTANT_THREADS=1``, and so on). At one thread the checker
used about 2.5 cores, so the runs were held to four cores of the machine
with ``taskset`` beside a sign-off run (the first pass of 17 from its 19th
minute on). The proofs of 17 and 20 ran side by side, then those of 23.
Mutant 17 then ran twice more at two threads each (section 6.1), with the
reset in 4 rounds of both clocks and a budget of 1,200 s, then in 8 rounds
(``MUTANT_RESET_17``) and 900 s (``MUTANT_BUDGET_17=900`` on the command
line). The make file holds the settings of the last pass.

4 The check that must fail
==========================

``make mutant-proof-bad`` proves a known killer the same way as mutant 20,
``ltx_valid`` inverted at its output assignment (``mir_sender.sv:785``),
with ``u_sender`` open. The target fails unless the checker ends with a
difference (exit 1). It ended in 5 s with exit 1 and the first difference
at the port ``ltx_valid``. The verdict lines of every proof are kept in
``tools/logs/mutant_proofs.log`` and those of the trials in
``tools/logs/mutant_trials.log``.

``make mutant-copy-bad`` runs the copy on a tree with the site of mutant 20
reworded and that of mutant 17 written twice. Both copies fail, with "found
0 times" and "found 2 times".

5 Trials
========

The trial jobs below were run at 768 contexts only, before the settings of
section 3 were fixed, on the same golden and candidate as the final runs.
None of them ended with exit 0. Where the budget ran out, the time is the
share that the checker gave its search, which was within a few seconds of
the wall time.

=== ====== ============================================= ======= ======= ==============================================
Job Mutant Settings that differ from section 3           Threads Time    End
=== ====== ============================================= ======= ======= ==============================================
1   20     clock gates as cells, unset registers as the  2       430 s   exit 2, no relation found, and the one point
           default, 600 s                                                that differs is the input of
                                                                         ``u_sender.u_skid0_gate``
2   20     unset registers as the default, 600 s         2       432 s   exit 2, the same
3   23     600 s                                         2       387 s   exit 2, and the point that differs is the
                                                                         data pin of ``u_mirror.bus_confirm``
4   20, 23 power-up of unset registers never to be seen  2       under   exit 1, because the RTL alone shows its
                                                                 1 min   power-up at a box pin (for 23 at
                                                                         ``u_walker.ctx_pending[767]``), so the
                                                                         setting does not hold for this design
5   20, 23 unset registers picked after the reset,       2       449 s,  exit 2, no relation found
           600 s                                                 416 s
6   20     as 5, relation listed, 240 s                  1       76 s    9,086 of 9,087 goals hold, all but the next
                                                                         state of the gate ``u_skid0_gate``
7   20     as 6, unknown values of the RTL taken as any  1       83 s    the same
           value that serves
8   23     as 3, relation listed, 300 s                  1       89 s    22,458 of 22,459 goals hold, all but the
                                                                         next state of ``bus_confirm``
9   20     as 5 with ``scan_en`` held at 0, 420 s        1       327 s   exit 2, no relation found
10  20     as 5, search of moved registers only          1       1 s     exit 2, no register has moved
11  20     as 5, mutant as golden and RTL as gates       1       344 s   exit 2, no relation found
12  20     as 5, both designs as generic gates           1       353 s   exit 2, a difference at ``u_skid0_gate``
                                                                         under a pairing that names do not give
=== ====== ============================================= ======= ======= ==============================================

A block of ten flops built the same way, a flop loaded through a clock
gate whose enable the mutant widens while a valid bit keeps the flop
unread, proved equal in under a second with the settings of section 3 (a
trial block, not kept in the repository). The checker therefore handles
the form of mutant 20, and what it misses in ``u_sender`` is a relation
among the 1,161 storage elements left open, within the budget.

6 What stays open
=================

All three survivors stay open. No bench run catches them, and no proof of
this run settles them. The checker found no difference in any of them.

6.1 Mutant 17
-------------

The first pass ended on the note that, with the register ring open, two
clocks drive the block, and a reset of 4 ticks is counted only where one
clock drives every register, so the designs may differ if the clocks do
not tick in step at first. The second pass counted the reset in rounds of
both clocks, a setting that the checker names among those that let
something off. It ended on the note that the designs differ when they are
compared from the end of 4 rounds, that no difference was found after
more ticks, and that a longer reset may pass. The third pass held the
reset for 8 rounds and ended on the same note at both levels. The checker
gave no trace, so it is not known whether the designs part during the reset
itself, for instance by writes into the SRAM while the reset holds, or only
from a state that the checker takes as reachable. A bench run that reads
pointer records after a core reset held for a few cycles would tell, and
was not run.

The argument rests on the walker and the receiver, so no proof of one unit
can hold it. It also needs more than the review states: the mutant writes
the bus's stale low word into the record on its first read, so a second
read of one record in the same walk, with no write between, would return
that word. No run checked that a walk reads each record at most once.

6.2 Mutant 20
-------------

The relation that the checker lists holds for 9,086 of its 9,087 goals.
The one that fails is the next state of the latch in skid entry 0's clock
gate, which the mutant opens while the entry is to be empty after the edge.
A relation that holds needs that latch and the entry's flops to be equal
only while ``skid_valid_q[0]`` is set, and the search did not find one in
1,391 s at either level. The checker takes hints for such a relation,
which were not tried.

6.3 Mutant 23
-------------

The relation fails only at the next state of ``bus_confirm``. A core reset
during operation holds a stale 1 in the mutant, where the RTL clears it. A
relation that holds has to tie a stale ``bus_confirm`` to clear context
bitmaps (768 or 1,024 pending bits) and to clear write commands, which is
the argument of review finding R4-3. The search did not find it in 885 s at
either level. The checker suggests unset registers picked after the reset,
which was not taken because it would excuse the mutant's own power-up
value, and the resets during operation would still need the same relation.

6.4 Not done
------------

No bench test was added for any survivor. Hints for the relations of 20
and 23, and budgets beyond those of the tables, were not tried. Sign-off
was not run.
