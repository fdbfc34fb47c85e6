.. ============================================================================
.. port_skew_1_0_to_1_1.rst : core port-register skew of releases 1.0 and 1.1
.. ============================================================================

==============================================
Core port-register skew, release 1.0 to 1.1
==============================================

1 Result
========

The core port-register skew of ``scripts/measure_targets`` grew from 11.9 ps
at SS in release 1.0 (run r25, on the database of run r21) to 24.2 ps in
release 1.1 (run r38, on the database of run r36). Both stay within the bar
of 55.6 ps. The figure is the largest distance of a port register's clock
arrival from the mean arrival of every ``core_clk`` register, each arrival
midway between early and late, on the placement estimate with every clock
wire at the values of M5. A port register is one whose D input an input
port reaches or which reaches an output port, so the last flop of each scan
chain counts through its ``scan_out`` port. The result lines of the two
runs follow.

.. code-block:: text

   release 1.0, run r25
   core_clk: period 1111 ps, port limit 55.6 ps from the mean of all registers
     scene   flops    mean  ports     min     max    mean  spread  off mean
     fast    13076   197.4    983   191.4   209.6   196.2    18.2      12.1
     slow    13076   296.1    983   289.0   308.0   294.1    19.0      11.9

   release 1.1, run r38
     fast    13174   195.0    984   180.5   217.5   196.1    37.1      22.5
     slow    13174   288.0    984   276.1   312.1   289.7    36.0      24.2

In both releases the latest port register is the last flop of a scan chain
in context group 0, so the figure is set by a ``scan_out`` port. The table
gives the registers at both ends of the port range at SS in each release,
with the latest functional port register, and the place of each cell in um.

======= =============================================== ================= ============== ======= =========
Release Register                                        Port              Place          Arrival From mean
======= =============================================== ================= ============== ======= =========
1.0     ``u_mirror.g_group[0].g_word[1].word_data[84]`` ``scan_out[3]``   (71.3, 115.6)  308.0   +11.9
1.0     ``u_sender.skid_stale_q[0]``                    ``ltx_ready``     (338.3, 68.3)  306.9   +10.8
1.0     ``u_walker.skid_valid``                         ``rpl_ready``     (163.3, 94.8)  289.0   -7.1
1.1     ``u_mirror.g_group[0].g_word[0].word_data[18]`` ``scan_out[3]``   (111.9, 148.5) 312.1   +24.2
1.1     ``u_mirror.g_group[0].g_word[0].word_data[33]`` ``scan_out[7]``   (113.2, 143.1) 312.0   +24.0
1.1     ``u_capture.beat_q[156]``                       ``cap_data[156]`` (325.9, 31.9)  305.2   +17.3
1.1     ``u_walker.rpl_data[168]``                      ``rpl_data[168]`` (177.4, 92.3)  276.1   -11.8
======= =============================================== ================= ============== ======= =========

The mean arrival of all ``core_clk`` registers is 296.1 ps in release 1.0
and 288.0 ps in release 1.1. Arrivals are in ps.

2 Cause
=======

Release 1.1 turned the banks of context group 0 upside down (MX and R180),
so that their clock pins face the rows below. The read-data pins
(``rd_out``, the lowest 36.6 um of the pin edge in the LEF view) moved with
them, from the bottom of each bank beside the artery to its top against the
north core edge. The read registers of words 0 and 1 of that group
(``word_data``, 128 each, loaded from ``bank_rdata``) followed those pins
out of the artery. In release 1.0 they lay between y = 88 and 121 um. In
release 1.1, 45 of word 0 and 49 of word 1 lie above y = 121 um, up to
197 um, most of them in the rows east of the queue-pointer and reservation
banks.

Each word's clock gate and the root buffer behind it stayed in the artery,
so the leaf buffer that serves the far registers of word 0 hangs 69 um
(Manhattan) from its root buffer, and that hop takes 51.3 ps at SS where
the short hop of release 1.0 took 25.8 ps. The table follows the clock path
of ``u_mirror.g_group[0].g_word[0].word_data[18]`` in both releases, with
the arrival at each stage's input in ps.

================================== ========================= =========================
Stage                              Release 1.0               Release 1.1
================================== ========================= =========================
Clock gate ``g_word[0].u_gate``    (49.6, 111.6), 232.5      (82.0, 114.6), 205.2
Root buffer behind the gate        (49.8, 111.9), 250.0      (81.9, 114.1), 221.2
Leaf buffer                        (51.2, 112.2), 275.8      (120.7, 144.6), 272.5
Register clock pin                 (52.2, 113.0), 302.0      (112.0, 148.6), 312.1
Distance from the mean             +5.9                      +24.2
================================== ========================= =========================

Two of these far registers end scan chains 3 and 7, which makes them port
registers. At the same time the mean over all registers fell by 8.1 ps,
because the tree of release 1.1 reaches most registers through one level
fewer (6.8 against 7.8 levels on average in the clock tree reports of the
two databases). The far register of word 0 arrives 10.1 ps later than in
release 1.0 while the mean arrives 8.1 ps earlier, which moves it from
+5.9 to +24.2 ps.

The functional port registers moved less. At the late end stand the capture
beat registers (``cap_data`` inputs), which spread up to 30 um above the
south edge in release 1.0 and 33 um in release 1.1. Their leaf buffers sit
by the pins in both, but in release 1.1 the latest of them,
``u_capture.beat_q[156]``, hangs at y = 31.9 um on a leaf buffer 40 um away,
where in release 1.0 it stood beside its buffer in the first row, and it
reaches +17.3 ps. At the early end the walker's replay data registers
(``rpl_data`` outputs) reach -11.8 ps.

The other changes of release 1.1 do not enter the figure. The check prices
every clock wire at M5 in both releases, so the trunks on M5 to M7
(``CLOCK_TRUNK_LAYERS``) change it only through the tree that was built. The
94 spare flops are ``core_clk`` registers and count in the mean, but their
own mean (286.7 ps) is within 1.3 ps of it, which moves the mean by less
than 0.1 ps. Decap has no clock pin and no part in the estimate.

The flow's clock tree report, which prices the trunks by their routing
layers on global-route parasitics and takes as port registers the 584 on
the timed port paths, without the scan outputs, shows the opposite trend.
There the worst port register lies +19.1 ps from the mean at SS in release
1.0 and +13.4 ps in release 1.1.

3 Runs
======

The databases are release 1.0's routed DEF as ``make release-1.0`` rebuilt
it (run r29, matching ``views/release_1.0/def.sha256``) and the routed DEF
of run r36, which run r38 rebuilt bit for bit. The arrivals come from two
one-off drivers, kept in the build folder and not committed, that load
``scripts/measure_targets`` and call its own loading, constraints, estimate
and arrival procedures. The first lists every ``core_clk`` register with its
arrival in each scene and the ports it meets, and the second walks the clock
path of chosen registers stage by stage. Both were run on each DEF.

.. code-block:: text

   openroad -python -no_init -no_splash -exit build/port_skew/arrivals.py DEF build/port_skew/arrivals_1_x.tsv
   openroad -python -no_init -no_splash -exit build/port_skew/chains.py DEF build/port_skew/cells.txt build/port_skew/chains_1_x.txt

The listing gives back the recorded figures: a mean of 296.1 and 288.0 ps
and a worst port register at 11.9 and 24.2 ps at SS. The level counts and
the flow's port figures are read from the clock tree reports of release
1.0's ECO database, whose measured arrivals equal those of its base, and of
run r36 (``make clock-tree-report``).

4 Not checked
=============

No layout was built with the group-0 banks in their release 1.0
orientation, so the move of the read registers is tied to the flip by the
pin geometry and the placement, not by a controlled run. The check holds
the scan-out registers to the functional bar of 55.6 ps although scan
shifts at 100 MHz, and this was left as it is. Sign-off was not run again.
