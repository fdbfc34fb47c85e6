.. ============================================================================
.. r54_port_hold.rst : port hold, flow against sign-off
.. ============================================================================

=========================================
Run r54: port hold, flow against sign-off
=========================================

1 Result
========

Both modes count every port budget from the clock arrival at one register,
the one nearest the mean register arrival, which sign-off's port budget
script picks while the constraints are read (``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``). The stages from global routing on read the
constraints straight after the database, before the wires had any
parasitics, and on release 2.0 that script then took an SRAM clock pin that
arrives 18.0 ps after the mean at FF once the wires are extracted. Input
hold read 16.6 ps better in the flow than in sign-off for that reason.

The stages now read the constraints once their own parasitics are in place.
On release 2.0's ECO database the flow then reads input hold within 1.6 ps
of sign-off on the queue and link ports (``lrx_flit[105]`` at 3.5 ps against
4.7 ps), where it read 16.6 ps above. Output hold moved from 31.9 ps below
sign-off to 14.0 ps below on the link ports. The rest is a difference
between the two timers in how an output delay counts from its reference pin
(section 2.3), which errs on the safe side in the flow and is not
compensated.

The flow rebuilt with the fix gives a database that sign-off's timing
passes with hold +14.0 ps at FF and setup +63.5 ps at SS, its worst port
hold being +17.8 ps (section 5).

2 Cause
=======

2.1 Port reference on each side
-------------------------------

Table 1 sets how each side times a port. Everything that the constraints
give directly is equal on the two sides, because both read the same file.

===================================  ==================================  ==========================================
Item                                 Sign-off (run r53)                  Flow up to release 2.0
===================================  ==================================  ==========================================
Sessions                             one for each mode and corner        one for each stage, SS and FF together
Parasitics when the SDC is read      ``parasitics/FF.spef``, read first  none from global routing on, placement
                                                                         estimates in the tree stage
Registers in the mean                13,220 (SRAMs and gates left out)   13,240 (the 20 SRAM clock pins counted)
Reference at FF, ``core_clk``        ``u_receiver.record_data[193]``,    ``u_mirror.g_group[0].g_word[0]``
                                     171.48 ps, mean 171.48 ps           ``.u_bank.u_ram/clk``, 189.09 ps,
                                                                         mean 171.13 ps
Clock latency                        propagated, no source latency       propagated, no source latency
Port delays                          ``-min 0``, from the reference      ``-min 0``, from the reference
Derates                              0.95 and 1.05, SRAMs 0.90 and 1.10  0.95 and 1.05, SRAMs 0.90 and 1.10
Hold uncertainty                     8 ps                                8 ps
Library                              FF NLDM                             FF NLDM
===================================  ==================================  ==========================================

The arrivals in the table are midway between early and late. With no wire
parasitics the mean at FF was 118.3 ps and the SRAM clock pin lay 0.3 ps
from it, which made it the nearest pin. The script's branch in the router
counts SRAM clock pins among the registers (``tools/README.rst``). The
mode ``shift`` sources the same script, and sign-off takes the same register
and reads the same port hold (+4.7 ps) at FF in both modes. The flow times
the mode ``func`` only.

The tree stage was already right, because it reads the constraints again
after the tree on placement estimates. Its DEF is the same with the fix.

2.2 Inputs
----------

An input's hold path starts at the early arrival of the reference. Table 2
follows ``lrx_flit[105]`` into ``u_receiver.port_flit[105]`` at FF on
release 2.0, from sign-off's ``timing/func/FF/hold.rpt`` and the flow's
path reports of ``make port-hold-report``. Times are in ps.

==============================================  ========  ==========  ==========
Item                                            Sign-off  Flow, old   Flow, new
==============================================  ========  ==========  ==========
Reference, early arrival                        160.1     176.6       158.8
Data arrival at D                               198.4     214.8       197.1
Capture clock at CLK, late                      181.3     181.0       181.0
Uncertainty and library hold                    12.4      12.6        12.6
Slack                                           4.7       21.3        3.5
==============================================  ========  ==========  ==========

The data path takes 38.3 ps in sign-off and 38.2 ps in the flow, and the
capture clock differs by 0.4 ps, so the gap of 16.6 ps is almost all the
reference's 16.5 ps.

2.3 Outputs
-----------

Table 3 follows ``ltx_ack_seq[7]``, the worst output at sign-off, in the
same way. Sign-off's path was not in its reports, so it was timed again in
OpenROAD on sign-off's own database and FF parasitics, which gave the same
55.29 ps.

==============================================  ============  ============  ============
Item                                            Sign-off      Flow, old     Flow, new
==============================================  ============  ============  ============
Launch clock at the port register               163.2         162.8         162.8
Data arrival at the port                        223.4         223.3         223.3
Reference arrival taken                         160.1, early  201.6, late   183.7, late
Reconvergence credit                            0.0           9.7           9.7
Required time                                   168.1         199.9         182.1
Slack                                           55.3          23.4          41.2
==============================================  ============  ============  ============

Of the 31.9 ps between sign-off and the old flow, the reference accounts for
17.9 ps. The other 14.0 ps come from the timers. OpenSTA, and so sign-off,
counts an output delay from the reference pin's arrival on the side of the
data, early for hold and late for setup, with no credit. The router's timer
treats the reference as a capture clock, late with credit for hold and early
with credit for setup. Its output hold and setup are therefore lower than
sign-off's by the reference pin's spread between early and late, less the
credit. An offset that made up for it would depend on each port register's
share of the tree, and would have to come off again with a timer that
follows OpenSTA, so none was added.

3 Fix
=====

``read_port_budgets`` in ``flow/setup.tcl`` reads the constraints with the
tree's arrivals once a stage's parasitics are in place, and every stage
after the tree loads its database with the ports on the clock edge until
then. The tree stage calls it on placement estimates of the new tree,
global routing after ``estimate_parasitics -global_routing``, the routed
stage after its first extraction and ahead of the routed repair, the final
stage after reading its SPEF, the ECO stage after extraction or sign-off's
SPEF, and the endpoint and SRAM hold reports after their own parasitics.
It runs once a session, because under OpenSTA the script refuses to
replace an input delay that has a reference pin. Placement comes before the
tree, where the script gives the clock edge on both sides, and is
unchanged.

``check_port_reference`` writes ``reports/port_reference.txt`` with every
stage report and the endpoint report. It stops the stage on a port delay
without a reference pin, on a reference on a macro, or on one more than
``PORT_REFERENCE_LIMIT`` (1 ps) from the mean at either corner. In the
rebuilt stages the reference stayed within 0.35 ps of the mean. The check
failed on the old reading of release 2.0, as the report below records::

  port reference: core_clk counts its ports from
  u_mirror.g_group[0].g_word[0].u_bank.u_ram/clk on macro fakeram_256x128;
  ... 19.6 ps from the mean at slow; ... 18.0 ps from the mean at fast

4 Release 2.0 re-timed
======================

``make port-hold-report`` reads release 2.0's ECO database
(``PORT_HOLD_STAGE``, default ``build/release_2.0/build/shavano_mir/eco``)
without writing to it, once in the old reading and once in the new, on the
router's own extraction, and sets both beside sign-off run r53
(``PORT_HOLD_SIGNOFF``, default ``build/signoff/shavano_mir_1100``). Table 4
gives hold at FF by port group, in ps. An endpoint counts in a group by its
worst path, so an input group counts the registers whose worst path starts
at one of its ports.

=========  ======  ========  ========  ========  ========  ========  ========  ===========
Group      Ports   Sign-off  Sign-off  Old       Old       New       New       New less
                   ends      worst     ends      worst     ends      worst     sign-off
=========  ======  ========  ========  ========  ========  ========  ========  ===========
queue      input   288       9.6       285       29.0      288       11.2      +1.6
queue      output  262       63.9      262       26.2      262       44.0      -19.9
link       input   154       4.7       152       21.3      154       3.5       -1.2
link       output  142       55.3      142       23.4      142       41.2      -14.0
peer fail  input   1         48.7      1         63.2      1         45.4      -3.3
ring       input   16        55.0      16        60.8      16        60.2      +5.3
ring       output  17        129.9     17        125.2     17        129.8     -0.1
scan       input   17        14.3      17        31.7      17        13.9      -0.4
scan       output  17        84.6      17        58.9      17        72.8      -11.9
=========  ======  ========  ========  ========  ========  ========  ========  ===========

The report also gives setup at SS by the same groups. In the old reading
the input groups lay 15.8 to 57.4 ps below sign-off. In the new one they
lie within 5.3 ps of it, except the ring inputs, which lie 15.9 ps below in
both readings. Output setup reads 18 to 53 ps below sign-off in the new
reading, mostly for the reason of section 2.3.

5 Flow rebuilt with the fix
===========================

``make eco`` in this checkout, from release 2.0's synthesized netlist at
eight threads, took four minutes, and a second run gave the same DEFs. The
floorplan, placement and tree DEFs equal release 2.0's. At global routing
the repair found 944 endpoints below its hold margin, against 516 for
release 2.0, and put in 1,424 hold buffers, against 1,011. Table 5 compares
the rebuilt database with release 2.0. The sign-off figures of the rebuilt
database come from ``signoff run signoff/shavano_mir_1100.toml --only
timing -j 8 --out build/signoff/hold_check``, which passed its eight
timing checks (``SIGNOFF PARTIAL``, the other checks not run).

=====================================  =====================  =====================
Figure                                 Release 2.0            Rebuilt (r54)
=====================================  =====================  =====================
Hold buffers in the ECO database       4,028                  4,536
Cell area, final stage                 33,106 um2             33,176 um2
Flow, ECO stage, setup at SS           +54.3 ps               +49.3 ps
Flow, ECO stage, hold at FF            +15.0 ps               +14.8 ps
Sign-off setup at SS                   +68.8 ps               +63.5 ps
Sign-off hold at FF                    +4.7 ps                +14.0 ps
Sign-off worst port hold at FF         +4.7 ps, lrx_flit      +17.8 ps, lrx_valid
Sign-off worst output hold at FF       +55.3 ps               +51.7 ps
=====================================  =====================  =====================

Sign-off's worst hold on the rebuilt database is a scan input inside
``u_mirror``, not a port. The worst setup path is the walker's beat path
(``u_walker.g_entry[0].stored[117]`` to ``u_walker.rpl_data[60]``) on both
databases, and lost 5.3 ps at sign-off. The ECO DEF has the SHA-256
0aabdf37fa1de454e1420cdc49ea893e8e3b3bc39b49c3cc9c64d3a72ea4526a.

6 Not checked
=============

- The rebuilt database had sign-off's timing checks only. Layout, power,
  DRC, LVS and the bench checks were not run on it, and it is no release.
- This checkout no longer rebuilds release 2.0. ``make grade`` compares the
  ECO DEF with ``views/shavano_mir_1100/def.sha256``, and the rebuilt DEF
  fails that comparison, so ``make grade`` and ``make signoff`` fail here
  until release 2.0 is built from its own commit, as releases 1.0 to 1.2
  are. The hand-off views were not built again.
- The difference in output timing between the two timers (section 2.3) is
  not compensated.
- The flow takes one reference for both corners, which lay 0.13 ps from the
  mean at FF on release 2.0. Sign-off takes one for each corner.
- The loss of 5.3 ps of setup on the walker's beat path was not traced.
- ``HOLD_SLACK_MARGIN`` stays at 15 ps. Whether it can come down was not
  tried.
- The clock tree and leakage reports still read the constraints before any
  parasitics. Neither reports port slack.
- Equivalence was not run again, because the placed netlist is unchanged.
