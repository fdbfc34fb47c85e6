.. ============================================================================
.. r75_layouts.rst : both levels laid out again, runs r75 and r76
.. ============================================================================

==========================================================
Runs r75 and r76: both levels laid out with the RTL repair
==========================================================

1 Result
========

The RTL repair of release 3.1 (review findings DR-27 to DR-29) changes the
filter's relocation, the receiver's failover sequence and the walker's
output stage at both sizes, so both levels built from these sources were
laid out again from synthesis, each in one pass of ``make eco`` at eight
threads: the 768 block with ``core_clk`` at 909 ps (run r75) and
``shavano_mir_1k`` at 1.111 ns (run r76). Outlines, macro places, pins and
pin order are unchanged, and so are the abstracts
(``views/shavano_mir_1100/shavano_mir.lef`` and
``views/shavano_mir_1k/shavano_mir_1k.lef`` equal the previous ones, and the
768 block's pin list and abstract pins equal release 1.1's). It is the
first build of the 768 block with the flow of release 3.0 (chains ordered by
clock leaf, hold repaired first at global route, delay cells for hold, ECO
rounds). The table sets both databases beside the ones they replace. Cell
counts come from ``make hold-census`` (instances without taps, fillers and
decap, macros included).

========================================== ============== ============== ============== ==============
Figure                                     2.0 (r51)      768 (r75)      3.0 (r62)      1,024 (r76)
========================================== ============== ============== ============== ==============
Synthesized cells                          50,881         50,393         59,609         59,707
Synthesized registers                      13,277         13,278         15,375         15,376
Starting utilization over the L            51.85%         51.85%         51.80%         51.81%
Global-route overflow                      0              0              0              0
Flow setup at SS after the ECO stage       +54.3 ps       +50.9 ps       +105.7 ps      +88.5 ps
Flow hold at FF after the ECO stage        +15.0 ps       +15.0 ps       +15.2 ps       +15.1 ps
Router violations                          0              0              0              0
Instances after the ECO stage              not counted    59,828         70,646         70,539
Hold and scan-input buffers                not counted    1,746 + 342    1,314 + 299    1,154 + 301
Area of both (um2)                         not counted    149.3          122.2          104.5
========================================== ============== ============== ============== ==============

The starting utilization is that of the floorplan with the scan netlist
(``floorplan.log``: 8,640.7 um2 of cells and 23,080.2 um2 of macros over
the L of 61,181.8 um2 at 768; 10,157.3 and 30,198.4 um2 over 77,893.9 um2
at 1,024). The 768 block keeps 93.6 um2 below 52%.

2 Passes
========

The 768 block took three passes. The flow's figures above are those of
the third, and the derivative's of its second.

1. The clock-tree stage stopped on the port reference check: no
   ``ring_clk`` register lies within 1 ps of the mean at both corners. The
   nearest, ``u_regs.u_ring.held_data[39]``, is 1.1 ps early at SS and 0.7 ps
   early at FF (``cts/reports/port_reference.txt``). The ring ports keep
   2.25 ns budgets and sign-off picks its reference by the same rule, so the
   768 block takes the derivative's limit of 2 ps (``flow/config.mk``).
2. The layout was routed (+44.5 ps, hold +15.0 ps, no router violation),
   but sign-off's electrical check failed on one port::

     FAIL  electrical   12 of 13 items passed, 277 s
             fail port_buffers: 1 ports meet logic with no buffer or pad between: lrx_link_up

   The tree stage gives a buffer to every port that meets a gate, and it
   found ``lrx_link_up`` on ``rebuffer7796``, a buffer that placement's
   repair had put there. The same stage's repair then took that buffer out
   and hung the AND2 ``_084758_`` on the port again. The stage now keeps
   such a buffer on a functional input from repair (``flow/cts.tcl``),
   as it already kept its own port buffers. Both levels were built again
   from the tree stage, and ``lrx_link_up`` stays on ``rebuffer7796``.
3. The third pass is the database of release 3.1.

The derivative's first pass (+88.5 ps, hold +15.1 ps) had a port buffer on
``lrx_link_up`` and passed the electrical check. Its second pass, with the
tree stage's change, gives the same slacks.

3 Hold cells
============

``make hold-census`` on the third pass of the 768 block counts 1,746 hold
buffers and 342 scan-input buffers (149.3 um2): 1,645 hold buffers and all
scan-input buffers at global route, 101 more on routed wires, none in the
ECO stage. Capture's register inputs take 515 cells for 257 ends and the
mirror's registers 478 for 478 ends. The derivative's second pass counts
1,154 hold buffers and 301 scan-input buffers (104.5 um2), 551 of them at
capture's 257 register inputs.

4 Not checked here
==================

The flow's slacks are its own timer's on its own extraction; sign-off's
figures are those of run r80. DRC beyond the router's own check
is sign-off's sample of windows, and no further DRC seed was run on these
databases.
