.. ============================================================================
.. r73_hold_correlation.rst : flow and sign-off hold at the SRAM pins
.. ============================================================================

==================================================
Run r73: hold at the SRAM pins, flow and sign-off
==================================================

1 Result
========

Sign-off reads the derivative's worst hold at FF as +11.8 ps at SRAM pins,
where the flow's last stage reads +15.2 ps (runs r63 and r68). Run r73
times the routed database of run r68 (release 3.0, commit e2e616d) twice in
the router's timer, with the same constraints and port budgets: once on the
flow's own extraction and once on the parasitics that sign-off extracted in
run r68. The whole difference follows the parasitics.

======================== ======================= ======================= ==========
Parasitics               Worst hold at FF        ``u_filter`` bank       ``u_mirror``
                                                 ``we_in``               ``wd_in[126]``
======================== ======================= ======================= ==========
flow extraction          +15.15 ps (an SI pin)   +16.04 ps               +16.03 ps
sign-off's SPEF          +11.72 ps (this pin)    +11.72 ps               +12.04 ps
sign-off's own timer     +11.75 ps               +11.8 ps                +12.1 ps
======================== ======================= ======================= ==========

``make hold-correlation LEVEL=shavano_mir_1k`` writes both sessions'
reports (``flow/hold_correlation.tcl``), with the pins of the table given
in ``HOLD_CORRELATION_PINS``. It failed as it must when no sign-off
parasitics were given (``no sign-off parasitics in build/nowhere``), and
``make hold-correlation-bad`` saw it fail on an FF.spef cut off part way.

2 Cause
=======

The same timer on sign-off's parasitics gives sign-off's figure within
0.03 ps, so the two timers agree and the extractions differ. The table
splits the difference at the two pins.

====================== =============== ============ =========== =========
Pin                    Launch clock    Data         Capture     Slack
                                       arrival      clock       change
====================== =============== ============ =========== =========
filter bank ``we_in``  +0.55 ps        -1.77 ps     +2.64 ps    -4.32 ps
mirror ``wd_in[126]``  +0.26 ps        -3.06 ps     +1.00 ps    -3.99 ps
====================== =============== ============ =========== =========

On sign-off's parasitics the data nets into the SRAM pins are faster (the
mirror path's last net, an INVx4 driving 31 fF to an M4 pin, loses most of
the 3.06 ps), and the divergent branch of the capture clock after the
common point is slower by 0.2 to 0.4 ps a stage. The SRAM pins carry a
library hold time of 50 ps, so they hold the design's worst hold ends, and
the flow's 15 ps margin there shrinks to about 11 ps in sign-off.

3 What stays open
=================

Hold passes in sign-off with 11.7 ps to spare, so nothing was changed in
release 3.0. The ECO stage can already read sign-off's parasitics
(``ECO_SPEF_SLOW`` and ``ECO_SPEF_FAST``), which would repair to the
margin on sign-off's figures. The derivative was not rebuilt that way,
because the database would no longer be release 3.0's. The flow's
extraction was not compared with sign-off's net by net beyond these two
paths.
