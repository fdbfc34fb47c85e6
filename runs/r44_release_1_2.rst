Run r44: sign-off of release 1.2
================================

Run r44 is ``signoff run signoff/shavano_mir_metal_eco.toml -j 8 --record``
on the database of run r43, the metal-only change of release 1.1's routed
database (run r36), with the bench patch that runs alike in both
simulators. It ended ``SIGNOFF PASS shavano_mir_metal_eco: 30 passed`` and
wrote its figures to ``runs/signoff.csv``. ``runs/r43_metal_eco.rst``
records how the change was built; the runs r41 and r42 before it are in
``runs/runs.csv``.

Results
-------

The table sets the figures of run r44 beside those of release 1.1 (run
r37).

=================================== ===================== =====================
Figure                              Release 1.1 (r37)     Release 1.2 (r44)
=================================== ===================== =====================
Setup at SS                         +120.3 ps             +113.4 ps
Setup at TT                         +288.9 ps             +288.9 ps
Hold at FF                          +11.0 ps              +10.8 ps
Shift setup at SS                   +882.7 ps             +883.2 ps
Port skew, core_clk, FF / SS        24.2 / 29.5 ps        24.4 / 29.8 ps
Static drop                         1.29% (9.0 mV)        1.29% (9.0 mV)
Power at TT, clock network          103.5 mW, 3.18 mW     103.5 mW, 3.18 mW
Cells added, removed, resized,      (not a change)        0, 0, 0, 0
moved
Nets routed again                   (not a change)        64
Registers proved equal              13,241                13,243
Mutants, control mutants            29 of 30, 20 of 20    29 of 30, 20 of 20
Coverage, lines and branches        99.27%, 98.59%        99.28%, 98.59%
DRC markers, router violations      0, 0                  0, 0
=================================== ===================== =====================

The frozen check compared the database with release 1.1's routed DEF:
ports, pins, pin order, outline, base layers (the same cells in the same
places, fill and decap too) and the clock tree showed 0 changes, as did
every shape on M8, M9, V7 and V8. The equivalence check proved all 13,243
registers, 421 outputs and 2,465 macro inputs equal to the synthesis of the
patched RTL.

Timing of the changed logic
---------------------------

The worst setup path of the block now passes through the change: it starts
at ``u_receiver.fo_active`` and reaches ``u_sender.next_q[9]`` through the
inverse of ``fo_active`` (net671), which the head gate of island spare_09
now also loads and which was routed again. Sign-off reads it at +113.4 ps
at SS, 6.9 ps below release 1.1's worst path. The flow's timing through the
64 changed nets (``flow/metal_final.tcl``, run r43) gives:

========================= ======= ========================================================
Check                     Slack   Path
========================= ======= ========================================================
setup, SS (flow)          +99.5   ``u_receiver.fo_active`` to ``u_sender.resend_q[3]``
hold, FF (flow)           +37.7   ``u_regs.u_core.address[4]`` to ``reply_data[7]``
========================= ======= ========================================================

Sign-off's slacks at the registers that the change drives are +136.6 ps
setup at SS (``u_capture.in_failover_q[3]``, from ``fo_state[0]`` through
the new mark logic) and +199.0 ps (``reply_data[8]``), and +33.5 ps and
+78.3 ps hold at FF at the new port registers of ``cap_data[4]`` and
``cap_data[5]``, against the 15 ps margin of the routed repair.

Port registers
--------------

``runs/r44_port_registers.csv`` lists hold and clock arrival of every port
register in run r44 against run r38, the clean sign-off of release 1.1's
database (bit-identical to run r37's), and ``runs/r44_port_registers.rst``
sums them up. The two new registers arrive 3.2 ps before the mean at FF and
6.5 ps before it at SS, well inside the 55.6 ps bar. Every clock sink
arrives 0.1 to 0.7 ps later than in release 1.1 (mean +0.4 ps), although
no cell or wire of the clock tree changed. The input delays are taken from
the mean arrival, so 447 of the 868 port registers moved by 0.5 ps or more
in hold, by the same amount; the worst, ``flt_req_cid[14]``, holds +10.8
ps. The largest deviation from the mean is that of release 1.1, the scan
end of group-0 context word 0, whose growth from 11.9 ps in release 1.0 is
explained in ``runs/port_skew_1_0_to_1_1.rst`` (the flipped group-0 banks).

Mutants
-------

The sign-off's draw of 30 mutants and 20 control mutants landed none in
the owner logic; the one survivor is release 1.1's (the queue-pointer
bank's write enable stuck at 1, argued in the README). Faults planted by
hand in scratch copies of the patched RTL and bench were each caught: a
drop counted as an update error (``owner_field``, ``owner_after_end``), a
queue manager that never marks its taken-over commands (``owner_refail``),
marks that never clear when failover starts (only ``owner_edge``), own
beats marked like unnamed ones (``owner_edge``, ``owner_field``) and
REVISION reading 0x101 (``revision``). These were not run through
sign-off's mutant check.

Not checked
-----------

Sign-off's DRC runs on 173 of the die's 861 windows of 10 um in each run.
Run r44 and three further runs of the DRC alone with seeds 1 to 3 on the
same database (``make metal-drc-seeds``, run r47) passed with 0 markers
and checked at least 305 windows in all. The changed nets' wires cross 66
windows, and at least 44 of them were checked (``make metal-drc-windows``);
the other 22 rest on the router's own check (0 violations). The gate-level runs start
from random states, and the two new registers have no reset, as every
port register. No power-up run was made.
