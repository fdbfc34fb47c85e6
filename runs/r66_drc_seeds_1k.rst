.. ============================================================================
.. r66_drc_seeds_1k.rst : derivative DRC on further windows, run r66
.. ============================================================================

==============================================
Run r66: DRC of the derivative, six seeds
==============================================

Sign-off runs the kit's DRC deck on 212 of the derivative's 1,058 windows
of about 10 um, and ``--seed`` draws another sample. Run r66 is ``make
derivative-drc-seeds`` on the database of run r62: seeds 1 to 6, each with
``--only drc`` and a folder of its own
(``build/signoff/shavano_mir_1k_drc_seed1`` to ``..._seed6``), beside the
full sign-off run r63, which used the default draw. Every run passed with no
marker. ``make derivative-drc-windows`` (``scripts/drc_windows``) then
placed each run's window clips on the die grid and counted the windows that
the seven runs checked together.

::

  build/signoff/shavano_mir_1k: drc pass, 212 of 1058 windows, 207 placed (207 not checked before), 5 too empty to place
  build/signoff/shavano_mir_1k_drc_seed1: drc pass, 212 of 1058 windows, 203 placed (73 not checked before), 9 too empty to place
  build/signoff/shavano_mir_1k_drc_seed2: drc pass, 212 of 1058 windows, 203 placed (56 not checked before), 9 too empty to place
  build/signoff/shavano_mir_1k_drc_seed3: drc pass, 212 of 1058 windows, 203 placed (35 not checked before), 9 too empty to place
  build/signoff/shavano_mir_1k_drc_seed4: drc pass, 212 of 1058 windows, 202 placed (30 not checked before), 10 too empty to place
  build/signoff/shavano_mir_1k_drc_seed5: drc pass, 212 of 1058 windows, 203 placed (26 not checked before), 9 too empty to place
  build/signoff/shavano_mir_1k_drc_seed6: drc pass, 212 of 1058 windows, 206 placed (33 not checked before), 6 too empty to place
  all runs: at least 460 of 1058 windows checked (43.5%), and 57 clips too empty to place

As for release 1.1 (run r40), the draws overlap far more than independent
samples would. A clip whose shapes cover less than half a window each way,
such as one over the notch, cannot be placed on the grid and is left out of
the union, so 460 windows is a lower bound. The other 598 windows (56.5%)
were not checked by any run. Seeds 1 to 4 took 44 to 52 minutes each with
three or four threads beside other runs, and seeds 5 and 6 ran at the
lowest priority beside run r67.
