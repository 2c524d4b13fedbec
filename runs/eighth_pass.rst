Eighth full pass
================

The eighth pass is ``make signoff`` from a clean checkout of commit 1d080ce, with
the committed settings and an empty ``build/``. Against the seventh pass it
carries the soft blockages over the LTF buffer array's pin channels (trial B1),
the split clock gate of ``coarse.previous`` (K18), the fix for the unclocked lane
registers, the constraint check in the tree and global-route stages, and a line
of its own for each large gate's trunk (K20). It ran beside trial r7's repair
stage and sign-off run, so its wall times are longer than a quiet machine's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Stage
     - Figures (slow corner, ``func``; hold at the fast corner)
     - Wall time
   * - Synthesis
     - 148,744 cells
     - 156 s
   * - p25, placement
     - WNS +0.12 ns, TNS 0 (p24: -0.30 ns); the channels took 60 and 151 bank
       cells back into their regions after global placement
     - 394 s global placement, 535 s repair
   * - c12, clock tree
     - WNS 0.00 ns, TNS 0, hold +0.08 ns; 375 balancing buffers, 1,760 hold
       buffers (c11: -0.20 ns, -0.43 ns, 477 balancing buffers)
     - 335 s
   * - g12, global route
     - First routes: WNS -1.73 ns, TNS -22.42 ns, hold -0.14 ns (g11: -3.07 ns,
       -158.55 ns, -0.30 ns). Taps balanced on the global routes (spread
       0.309 ns, 49 buffers added and 13 removed, then 3 added and 17 removed)
       to means of 2.454 to 2.630 ns (g11: 3.004 to 3.188 ns). Setup repair
       -1.074 to -0.338 ns (67 buffers); hold repair on 1,259 endpoints. After
       repair: WNS -0.38 ns, TNS -1.03 ns, hold +0.05 ns, no overflow, no
       antenna net; 8 buffers over the fanout limit of 8 (up to 17) and one pin
       over the capacitance limit
     - 1,875 s

The global-route stage's figures are the best of any pass so far: the taps are
0.55 ns earlier than in g11 and 0.39 ns earlier than in K16, and setup is within
0.4 ns. Detailed routing (run r8) started at once.
