Runs r41 to r43: the metal-only change of release 1.2
=====================================================

Release 1.2 is made in the metal layers of release 1.1's routed database
(run r36) by the stages of ``tools/metal_eco.mk``: ``flow/metal_eco.tcl``
applies ``eco/owner_field.changes``, ``flow/metal_route.tcl`` routes the
changed nets with every other net held as special wiring, and
``scripts/splice_nets`` takes their wiring into the DEF. The three stages
take 30 s on 8 threads and repeat bit for bit.

Mapping
-------

The synthesized netlist of release 1.1 was read for the nets that the
change must touch. The mark flops of the capture queue take
``fo_active_next`` in their write term (net8607 for entries 0 to 2, and
``_046720_``, its AND with the reset, for entry 3), and the head mux
``_054652_`` forms ``!taken_over`` from ``!is_retire`` (net6456) on three of
its inputs. The owner field is resolved into the write term, and the head
mux takes ``!(is_retire | !fo_active)`` in place of ``!is_retire``, so that
the head needs one gate. The REVISION register decodes address 0x08 from
the inverted outputs of the address flops and ORs its read term into the
reply status and data bits 1 and 8.

Runs
----

The table gives the runs. Figures of the flow are its own extraction;
sign-off's are its own.

==== ======================================== ================================================================
Run  Change                                   Result
==== ======================================== ================================================================
r41  first build: 29 spare cells, 60 changed  flow: setup +95.4 ps, hold +15.0 ps (the worst paths of release
     nets, port bits through NAND2 and XOR2   1.1), through the change +98.9 ps SS and +27.0 ps FF; router 0
     chains                                   violations; sign-off logic checks: frozen 10 of 10, equivalence
                                              6 of 6, RTL 7 of 7
r42  full sign-off of r41 (--record, in the   24 passed; setup +113.3 ps SS, hold +10.8 ps FF, DRC, LVS, IR,
     build folder)                            frozen. Failed: electrical (no buffer at ``cap_data[5:4]``),
                                              design (13 bench groups, at most 12), bench, coverage, mutants
                                              and gatesim (``owner_edge`` in the sign-off's simulator)
r43  inverter pair first at each port; the    33 spare cells, 64 changed nets; flow hold +38.1 ps (bit 4) and
     owner runs join the last bench group     +55.8 ps (bit 5) at FF; sign-off electrical 13 of 13
==== ======================================== ================================================================

Causes and fixes
----------------

Two first builds failed the equivalence check. In the first, the flop of
``owner_q[1]`` held the complement of its bit (its only output is
inverted), and sign-off matches registers of equal polarity only: the flop
now holds the bit and a spare inverter follows it. In the second,
``u_receiver.fo_active`` differed, because ``_046720_`` feeds
``fo_active`` as well as entry 3's mark: entry 3 now takes its own AND of
the mark input and the reset from a spare inverter and NOR2, and
``_046720_`` is untouched.

The first hold chains left bit 5 at -12.4 ps and then -0.8 ps at FF in the
flow, against the 15 ps margin of the routed repair. The spare flops of
island spare_04 arrive 171.0 ps late at FF, close to the 177.1 ps of the
``beat_q`` registers and the sign-off mean of 167.3 ps, so they keep the
port skew; a flop with an earlier clock would have needed less delay but
none nearer the pins arrives more than 4 ps earlier. The chains were made
longer from the spare gates of islands spare_03, spare_04 and spare_05.

Run r42's electrical check asks for a buffer or pad at every port. The
spares hold no buffer cell; an inverter first at each port passed the check
alone on r43's database, with the old chains behind it. Its design check
allows at most 12 bench groups, so the owner runs were appended to
``directed``. The bench's ``owner_edge`` run took each retire one edge
later in the sign-off's simulator than in the project's, which the bench
reported as its own error; the bench fix is recorded with run r44.

Not checked here
----------------

The change was not tried on any database but release 1.1's. The timing of
the changed logic after sign-off's extraction is in the record of run
r44, not here.
