.. ============================================================================
.. r48_grade_layout.rst : first layout of the 1,100 MHz grade, run r48
.. ============================================================================

===============================================
Run r48: first layout of the 1,100 MHz grade
===============================================

1 Result
========

Run r48 lays out the base of release 2.0, which is release 1.2's function
with ``core_clk`` at 909 ps, in release 1.1's outline, macro places, spare
islands and flow settings (``flow/config.mk`` unchanged). It was run with
``make synth floorplan place cts global-route`` and eight threads, and each
stage took under half a minute. Its databases are in ``build/shavano_mir``.

The flow's own timer on the global-route database, with global-route
parasitics, reads the following (``global_route/reports/wns.txt``). These
are flow figures, not sign-off figures.

::

  worst slack max 38.6
  tns max 0.0
  worst slack min 15.0

No endpoint fails setup at SS or hold at FF, no stage stopped, and no
constraint matched nothing at 909 ps. The starting utilization is 51.80% of
the L-shaped core, and 3.4% of the cells are SLVT. The endpoint classes,
the 50 worst paths and the area tables are generated into
``runs/r48_timing.rst`` by ``make grade-record`` (``scripts/grade_record``,
from the tables that ``flow/report_endpoints.tcl`` writes in the router),
and ``runs/r48_placement.png`` shows the placement by unit
(``make grade-picture``). ``make grade-record-bad`` shows the script
failing on an endpoint table cut in the middle of a line.

2 Figures
=========

The table sets the global-route stage of run r48 beside the same stage of
release 1.1's database (run r36) at 1,111 ps. Both stages come from the
same floorplan script and flow settings.

==================================== ====================== ======================
Figure                               Release 1.1, 1,111 ps  Run r48, 909 ps
==================================== ====================== ======================
Setup at SS, global route            +87.5 ps               +38.6 ps
Hold at FF, global route             +15.0 ps               +15.0 ps
Synthesized cells, area              50,418, 7,640.6 um2    50,324, 7,646.2 um2
Floorplan cells, flops as scan flops 8,605.6 um2            8,611.3 um2
Starting utilization of the L        51.79%                 51.80%
Cell area at global route            9,863.6 um2            9,885.7 um2
Cells resized, tree and global route 9,721 and 4,890        11,436 and 11,738
Of these to another Vt               5,929 and 3,592        7,485 and 7,248
Hold buffers, tree and global route  2,181 and 1,821        1,944 and 1,869
Global-route wire, overflow          994,619 um, 0          1,017,318 um, 0
==================================== ====================== ======================

Repair makes up most of the 202 ps that the period takes by sizing and by
moving cells to faster thresholds. From synthesis to global route the LVT
cells grow from 1,926 to 4,483 and the SLVT cells from 1,036 to 2,154, which
are 7.1% and 3.4% of the cells (``runs/r48_timing.rst``, Table 10). Port
registers stay within 21.3 ps of the mean ``core_clk`` arrival at FF and
20.8 ps at SS, against 45.5 ps allowed (``make measure-targets`` on the
global-route DEF, all 8 items passed).

3 Constraints
=============

Both constraint files now take every core-period figure, the clock and the
three bounds of one core period on the reset wire and the crossings, from
``design.json`` through ``constraints/core_period.tcl``, which reads the
``core_clk`` period in ns and gives it in ps. Every tool reads the
constraints from the project's root. Synthesis reads files only in the
folders it is given, so ``tools/synth.tcl`` names the root. Its stage now
fails on any constraint line that did not run, because synthesis passes
such a line with a warning. The stage stamps hold a copy of the clocks of
``design.json``, so a new period redoes every stage.

The value was read back in each tool. Synthesis timed 909 ps, the router's
path reports show 909 ps on the clock and on the three bounds, and an
OpenROAD session that read both files from the root, as sign-off does, wrote
them out with 909 ps in func and in shift. A copy of the constraints whose
period file reads a missing description stopped ``make synth`` as intended.
Sign-off's own sdc check needs a routed DEF and was not run (section 7).

4 Timing at global route
========================

Table 1 of ``runs/r48_timing.rst`` gives the setup classes. The least
slack lies in the filter (36.5 ps), the walker (41.1 ps), the ready inputs
(43.2 ps) and the receiver (46.9 ps), and 33 endpoints are under 50 ps. The
ready inputs reach five of the 89 clock-gate enables, the worst being
``u_sender.u_skid0_gate`` from ``ltx_ready``. The SRAM write pins keep
60.1 ps at the replay pair, whose pins are driven through the sender's CRC
and issue logic, and 161.4 ps or more at every other bank group. Hold at FF
keeps 14.7 ps at worst in the re-read session, on four scan inputs in the
sender and the receiver, and no endpoint is below 0.

The report session re-reads the database and rebuilds the routes from the
saved guides, so it reads 36.5 ps where the stage itself read 38.6 ps, and
14.7 ps of hold where the stage read 15.0 ps. The tables use the session's
figures throughout.

5 Causes
========

The 50 worst setup paths start at seven registers or ports (Table 6 of
``runs/r48_timing.rst``). Most of them also lose 20 to 55 ps to clock
skew, the launch register taking its clock later than the capture register.
Wire delay is small, about 20 ps a path at most.

- Filter occupancy reads (groups A, D and G, 19 paths, from 36.5 ps).
  ``bank_addr_q`` and ``lookup_addr_q`` each select one bit of a way's
  256-bit occupancy map and compare it with the pending writes, and
  ``queue_key_q`` runs through the key hash into the lookup addresses and
  the head's occupancy read, in 12 to 18 cells. The largest nets on these
  paths fan out to up to 31 loads, and repair put up to 160 ps of buffers
  on them. Most of the logic is still RVT, 274 to 479 ps of it a path on
  average.
- Walker group select (group B, 6 paths, from 41.1 ps). ``pointer_group``
  is compared with every group index, and the first group at or past it
  selects ``select_word``, ``select_group`` and ``select_posted``, in 17 to
  18 cells. More than half of their cell delay is already SLVT.
- Walker beat assembly (group E, 19 paths, from 44.2 ps). Entry 0's
  ``stored`` words pass the SECDED decode and the beat format mux into
  ``rpl_data``, in 14 to 17 cells, mostly LVT.
- Ready input (group C, 2 paths, from 43.2 ps). ``ltx_ready`` goes through
  the take, pop and load terms to the skid gate's enable and to
  ``skid_head_flit_q``. Its budget counts from the mean register arrival,
  while the clock gate takes its clock 132 ps before that mean.
- Receiver mark index (group F, 4 paths, from 46.9 ps). Bit ``flit[89]``
  of the received sequence number is compared with the expected one, and
  the match decides whether the flit applies, which selects the load of
  ``ctx_mark_index``, in 14 cells.

The path that bound release 1.2's sign-off, from ``u_receiver.fo_active``
into the sender, keeps 63.6 ps here after repair.

Table 11 of ``runs/r48_timing.rst`` gives what release 1.2's sign-off
foretold. 353 of its endpoints had less than 202 ps of setup slack, and
they would have lacked 9,946 ps in all at 909 ps on release 1.1's layout.
The walker holds 246 of them, the filter 51 and the sender 43.

6 Area
======

Synthesis at 909 ps gives 10.9 um2 more cells than release 1.2's synthesis
at 1,111 ps (7,646.2 against 7,635.3 um2), and 2.1% of its cells are SLVT.
In the floorplan's count, with flops at their scan twin's area, the cells
grow by 5.7 um2 over release 1.1. The outline had 128.7 um2 of room below
52% starting utilization, and 123.0 um2 remain.

7 Not checked
=============

Detailed routing, the routed repair, fill and the GDS were not run, so
sign-off was not run either. Its sdc check extracts the routed layout and
stopped when it was given the global-route DEF, so the constraints were read
by OpenROAD instead, as section 3 describes. The flow's setup at global
route has come out below sign-off's before (+87.5 ps against +120.3 ps for
release 1.1), but that is no promise for this run. Two hold buffers that the
global-route repair added break the 320 ps slew limit (411 and 361 ps), as
three did at the same stage of release 1.1, whose sign-off later passed its
electrical check. Equivalence, the scan shift simulation, the bench and the
floorplan check were not run on this database.

The figures of releases 1.1 and 1.2 were read from the clean build of run
r45, whose routed databases are bit-identical to those of runs r36 and r43,
and from its sign-off of release 1.2. ``make grade-record`` reads them where
``make release-1.1``, ``make release-1.2`` and ``make signoff`` put them.

8 Fixes for the next job
========================

Since every endpoint meets in the flow, the fixes below buy margin for the
routed stages and for sign-off, class by class, in the order in which they
should be tried. The gains are estimates from the paths of Table 5 in
``runs/r48_timing.rst``. At SS an SLVT cell takes about 0.65 of its RVT
delay and an LVT cell 0.78 (AO332x1, OA332x1, OR3x2, INVx1 and BUFx3 at a
middle slew and load). SLVT cells have the area of their RVT and LVT
versions, and 20,000 more cells may become SLVT before the 35% bar.

The table gives each fix by the class of section 5 that it serves, with its
area, its expected gain and whether the locked testbench allows it.

=========================== ================================== ===================== ================= ==========
Class                       Fix                                Area                  Gain              Testbench
=========================== ================================== ===================== ================= ==========
Filter occupancy reads      SLVT on the occupancy muxes,       none                  130 to 240 ps a   allowed
(A, D, G)                   compares and address buffers                             path
Receiver mark index (F)     SLVT on the sequence compare and   none                  about 150 ps      allowed
                            the load select
Walker beat assembly (E)    SLVT on the SECDED decode and      none                  75 to 130 ps      allowed
                            beat mux
Replay pair write pins      SLVT on the CRC trees and the      none                  not measured      allowed
                            issue terms, with no register                            (60.1 ps now)
                            stage in front of the SRAMs
Ready inputs (C)            registered pre-enables, with       about 10 flops for    up to 190 ps of   allowed
                            ``ltx_ready`` and ``rpl_ready``    the 5 gates, 3.6 um2  the 229 ps
                            through one gate to each enable,
                            the gates placed beside the pins
Walker group select (B)     ``pointer_group`` decoded into     30 flops, 10.9 um2    the compare, 3 of allowed
                            registered selects (a mask of                            17 cells
                            groups at or past the pointer)
``fo_active`` readers       a copy of ``fo_active`` in the     3 flops, 1.1 um2      its fan-out wire  allowed
                            capture, the sender and the                              and buffers
                            walker
=========================== ================================== ===================== ================= ==========

The threshold swaps come first, since they cost no area, and they cover
the filter, the receiver and the walker's beat assembly. The ready-input
and pointer-group changes are RTL changes that keep the ports' cycle
behaviour, and with the copies of ``fo_active`` they cost about 16 um2 of
the 123 um2 of room. The copies of ``fo_active`` matter most for sign-off,
where that path bound release 1.2. Per-channel register copies are not used. Useful skew on the
filter's and walker's late-launching registers would need a flow setting
against the tree's 30 ps bound and is not proposed here. Swaps raise
leakage, which at SS is several times that at TT, and sign-off's power
check should follow them.
