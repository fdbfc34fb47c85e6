.. ============================================================================
.. r71_mutant_pdr.rst : model-checked proofs of surviving mutants 20 and 23
.. ============================================================================

==============================================================
Run r71: model-checked proofs of surviving mutants 20 and 23
==============================================================

1 Result
========

Three mutants of sign-off's draw survive the bench at both levels, and the
equivalence checker gave no verdict on any of them in run r69. Run r71
proved mutants 20 and 23 equal to the RTL at every port of their unit, at
768 and at 1,024 contexts, with ABC's PDR on a miter of the golden and the
mutant unit. Both known killers fail the same set-up. Mutant 17 stays open,
since the differences found for it need inputs that the receiver never
gives (section 5).

The table gives the verdict of each proof from ``make mutant-pdr-20`` and
``make mutant-pdr-23``. Each level ran on one core of its own, beside a
sign-off run. The wall time is that of the engine, and the miter was built
in 1 s (``u_sender``) and 9 s to 13 s (``u_mirror``) before it.

====== ====== ============ ============================ ========== ========
Mutant Level  Unit         Model (inputs, registers,    Verdict    Wall
                           AND gates)
====== ====== ============ ============================ ========== ========
20     768    ``u_sender`` 841, 2,283, 25,443           PASS (PDR) 614 s
20     1,024  ``u_sender`` 841, 2,283, 25,443           PASS (PDR) 871 s
23     768    ``u_mirror`` 2,744, 8,216, 61,563         PASS (PDR) 174 s
23     1,024  ``u_mirror`` 3,256, 10,265, 78,006        PASS (PDR) 313 s
====== ====== ============ ============================ ========== ========

The sender holds nothing that depends on the number of contexts, so its
miter is the same at both levels. Its two proofs differ in time only by
the load of the machine. The table's runs are those of the last commit.
Two earlier passes with the same miters, by the runner alone and then by
the make targets, gave PASS in 572 s, 615 s, 225 s and 350 s, and in 569 s,
525 s, 218 s and 313 s, in the order of the table. Each log ends on the
engine's lines::

    Property proved.  Time =   564.52 sec
    summary: engine_0 (abc pdr) returned PASS

2 Method
========

2.1 Miter
---------

``formal/mutants/unit_miter.py`` runs inside Yosys. It reads the level's
sources with ``read_slang`` twice, once from ``rtl/`` and once from the copy
that ``scripts/mutant_copy`` writes, with the unit as top and the level's
defines. Both copies are prepared the same way and joined by ``miter
-equiv``, which shares every input and asserts every output equal in every
cycle. ``formal/mutants/mutant_pdr`` builds the miter, runs the engines
through SymbiYosys (``pdr.sby``, ``kind.sby``, ``bmc.sby``) and writes the
verdict. It exits 0 only on the verdict asked for, so a time-out, an error
or UNKNOWN fails every target.

The settings below are common to every miter.

========================= ===================================================
Setting                   Value
========================= ===================================================
Start                     a start of zeros: every register of both copies,
                          those without a reset included, is 0 at the first
                          cycle
Inputs after the start    free in every cycle, ``rst_n`` and ``test_en``
                          included
Clock gates               taken as the enables of their flops (2.2)
SRAM macros               cut out: read data is a free input shared by both
                          copies, every other pin but ``clk`` is an output
                          that the miter compares
Compared                  every output port of the unit and every SRAM pin,
                          in every cycle, valid or not
RTL assertions            removed from both copies
Engine                    ``abc pdr`` (ABC's property-directed reachability),
                          1,800 s for each level
========================= ===================================================

Because every input of the unit is free, a unit that is equal at its ports
is equal inside the block, whatever the other units drive. The start of
zeros is the start of sign-off's mutant check. It covers every state that
some input sequence reaches from zeros, so every core reset during operation
and every stale value that a register can take into it. A power-up value of
a register without a reset that no input sequence can load is not covered.

2.2 Clock gates
---------------

Each ``mir_clock_gate`` instantiates the cell ``ICGx1_ASAP7_75t_R``, which
is read as an empty box (``formal/mutants/cells.sv``). The miter script
then clocks every flop behind a gate from ``clk`` again and gives it a
hold multiplexer, so that it loads only where ``ENA`` or ``SE`` is high at
the edge. The cell's latch holds exactly that value while ``clk`` is high,
so the flop sees the same edges. Both copies get the same change, 5 gates
over 13 flops in ``u_sender``, and 41 gates over 65 flops (53 over 85 at
1,024 contexts) in ``u_mirror``. A flop that is clocked by neither ``clk``
nor a gate stops the build.

3 Checks that must fail
=======================

``make mutant-pdr-bad`` runs two known killers through the same set-up and
fails unless both end in FAIL with a trace. ``formal/mutants/trace_ports.py``
reads the trace and names the inputs of each cycle and the first port that
differs.

The table gives the results of both killers.

=============================== ====== ============ ======= =============================================
Killer                          Level  Unit         Wall    First difference
=============================== ====== ============ ======= =============================================
``ltx_valid`` inverted          768    ``u_sender`` 5 s     ``ltx_valid`` in cycle 0, with ``out_enable``
(``mir_sender.sv:785``)                                     high
reset of ``bus_ctx_write``      1,024  ``u_mirror`` 278 s   context bank write enable and address in
removed (``mir_mirror.sv:66``)                              cycle 2, after a context write in cycle 0
                                                            and a core reset in cycle 1
reset of ``bus_ctx_write``      768    ``u_mirror`` 450 s   the same, in cycle 2
removed, first pass
=============================== ====== ============ ======= =============================================

The first two rows are those of the make target. The third is a first pass
by hand, on a core that another run shared. The trace of the 1,024-context
run reads::

    step 0: ctx_wr_valid=1 rst_n=1
    step 1: rsv_wr_index=16 rsv_wr_valid=1
    step 2: sram_g_group_0_g_word_0_u_bank_u_ram_we_in differs, RTL 0x0 and mutant 0x1

The second killer is of the same kind as mutant 23, a lost reset of a write
command, and its difference needs three cycles, so the set-up is seen to
find a stale command that does reach a port. Its trace is a real port
difference from a legal start: a stale write after a core reset rewrites a
context word and sets its pending bit. The make target runs it at 1,024
contexts.

4 Other engines
===============

k-induction (``smtbmc`` with Yices, depth 24) ran on mutants 20 and 23 at
768 contexts beside the PDR runs. Both were stopped after 12 minutes, once
PDR had proved the two mutants. Neither had a verdict. The base case of 20
was still at step 2 and that of 23 at step 6.

ABC's signal correspondence (``scorr``) was run by hand on the AIGER models
of the four PDR runs, as a second unbounded method. It reduced every miter
to a constant 0 output with no registers left, in 1.6 s and 1.9 s for 20
and 29 s and 49 s for 23. On the killer of ``bus_ctx_write`` it left 1,553
registers, on which PDR found the difference in frame 2, so the reduction
does not hide a stale command. ``mutant_pdr --engines pdr,scorr`` runs the
same check where PDR ends without a verdict. No make target uses it.

5 Mutant 17
===========

Mutant 17 holds the write enable of the pointer bank at 1, so each read of
a pointer record also writes ``bus_data[63:0]`` into that record. A cut at
the SRAM pins fails at once on ``we_in``, so the miter must model the bank
in both copies (8,192 bits each) and let only a later read show the write.
The miter joins ``u_mirror`` and ``u_walker`` as in ``shavano_mir``
(``formal/mutants/mirror_walker.sv``), takes the bank from its model
(``tb/sram/fakeram7_128x64.sv``), starts the bank from zeros like every
register, and cuts the other SRAMs.

The argument rests on the receiver, which this cut leaves out. A walk starts
only in FO_WAIT_FILTER, and failover returns to FO_NORMAL only through
FAILOVER_END, whose ``mirror_clear`` follows, or a core reset
(``mir_receiver.sv``). The golden copy therefore keeps its assertions (the
mirror's interface rules among them) and the wrapper's rules as
assumptions. ``m_one_walk`` allows no second ``walk_start`` before
``mirror_clear`` or a core reset, and ``m_functional`` holds ``test_en``
low. The mutant copy keeps none, so nothing excuses its own behaviour.

The table gives the runs of mutant 17. All but the last row were at 768
contexts.

=== ============================================== ========== ========== ===============================================
Run Set-up                                         Engine     Wall       End
=== ============================================== ========== ========== ===============================================
1   no assumptions, bank from an unset start       bmc3, 40   58 s       FAIL at ``rpl_data`` in cycle 8
2   RTL assertions and ``m_one_walk``, bank from   bmc3, 40   59 s       FAIL at ``rpl_data`` in cycle 8
    an unset start
3   as 2, bank from zeros                          bmc3, 40   1,500 s    time-out, no difference in cycles 0 to 11
4   as 3                                           PDR        258 s      FAIL at ``rpl_data`` in cycle 15
5   as 4 with ``m_functional``                     PDR        794 s      FAIL at ``rpl_data`` in cycle 17
6   as 5, 1,024 contexts                           PDR        1,215 s    FAIL at ``rpl_data`` in cycle 17
=== ============================================== ========== ========== ===============================================

The traces of runs 1 and 2 are artefacts of the start. The bank's model was
left without an initial value, so each copy took its own, and the golden
record 0 held ``0x10000`` where the mutant's held 0. The walker's first read
of record 0 then returned different words, which reached ``rpl_data`` with
``rpl_valid`` low after a core reset. The miter script now maps a modelled
SRAM to flops before the start of zeros is set. Run 3 is a bound of 12
cycles, not a proof.

The trace of run 4 is an artefact of the free scan enable. Record 24 is
written in cycle 0 and a walk starts in cycle 2. The walker issues its read
of record 24 in cycle 5, and a core reset in cycle 6 does not stop it, so the
mutant writes the bus word into the record. With ``test_en`` high in cycle
7, the gate of the written bits opens without a pointer write, and the
written bit of ``bus_index`` (24 again) is set. A second walk from cycle 7
reads record 24, whose word now differs, and it reaches ``rpl_data`` in
cycle 15. A written bit set without a write needs the scan enable high in a
functional cycle, which the block never sees. The read in the reset cycle
is legal, and it leaves a record in the mutant that differs from the RTL's.
It is harmless only because the reset clears the record's written bit, so
that no walk reads it before a pointer write replaces the word.

The trace of run 5 is an artefact of the walk rule, which is weaker than
the receiver. Its first walk starts in cycle 1, in the same cycle as a
``mirror_clear``, and ``m_one_walk`` lets the clear win, so the rule does
not count that walk. ``fo_active_next`` then falls in cycle 6 with no clear
after it, which the receiver never does, because it leaves failover only
through ``end_now`` and its clear. A second walk starts in cycle 9 and
reads a pointer record that the first walk had read, record 77 with the
word ``0x100000000``, which the mutant had overwritten with the bus word.
The difference reaches ``rpl_data`` in cycle 17. Run 6 at 1,024 contexts
found the same sequence, with record 43 read by both walks. This is the
case of a second read of one record between two clears, which the argument
of mutant 17 excludes through the receiver alone.

6 What stays open
=================

Mutant 17 is not settled. Every difference found so far needs an input
sequence that the block cannot produce: an unset SRAM start, a scan enable
in a functional cycle, or a second walk without a clear between. The next
miter must take the walk rule from the receiver itself. Either
``u_receiver`` joins the miter, or the rule ties the fall of
``fo_active_next`` to a ``mirror_clear`` two cycles later and never lets a
walk start in the cycle of a clear. Neither was tried, and no bench run
reads the pointer records of one failover twice. A core reset that meets a
walk's pointer read leaves a corrupted record in the mutant (section 5),
which only the written bit keeps from being read.

The proofs of 20 and 23 hold from the start of zeros, not from any power-up
state (section 2.1). They hold for the block as far as the clock gates
behave as enables, which is the behaviour of the cell's latch for an enable
that settles before the rising edge. Their miters leave ``test_en`` free,
which is stronger than the block needs. No bench test was added for either
mutant, since both are now proved equal, and the draw and the RTL are
unchanged. Sign-off was not run.
