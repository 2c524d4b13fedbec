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
0.4 ns. The worst path still ends at ``fit.angle_unit.x[15]``, where an
``o21ai_1`` drives 86 fF in 0.69 ns, with 0.18 ns of launch-capture skew, and
the setup repair again strung a chain of twelve ``buf_1`` on one net.

Detailed routing
----------------

Run r8 started at 06:13 at twelve threads, beside the repair-stage trial and the
sign-off run of trial r7 until about 06:45. Its markers after each pass, against
trial r7 on the old floorplan:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Markers after passes 0 to 9
   * - r7
     - 49,268, 21,478, 19,976, 1,491, 433, 191, 83, 20, 15, 15 (0 after pass 11)
   * - r8
     - 43,641, 18,762, 18,212, 1,713, 1,079, 1,026, 930, 861, 739, 687

The first passes go faster than r7's, but from the fourth pass on the markers
stay in one place. After the fifth pass (``drc.rpt-5.rpt``, 1,026 markers) they
lie over the west column of the LTF buffer array (x 1,300 to 2,000 µm, y 500
to 800 µm): 636 on Metal4, 274 on Metal5, 59 on Via4 and 48 on TopMetal1, mostly
shorts of signal wires with the SRAMs' Metal4 supply pins and the macro grid's
Metal5 straps. The session ended with r8 still routing, so the eighth pass has
no routed database.

Cause of the stall
------------------

The nets with the most markers run from a buffer in channel A to the pin
registers of both banks, in channels A and B, so they cross two rows of SRAMs
and the gap between them (``net29167``: 57 markers, a ``buf_8`` at (1,614,
912) µm driving ``data_pin[0][16]`` of both banks at y = 909 and 531 µm). Their
guides cross the rows on TopMetal1 in a single 7.2 µm column, and the markers
lie where the detailed router left those guides for Metal4 and Metal5 inside
the macros.

Metal4 is not the cause. Over an SRAM it is covered by the supply pins (2.81 µm
wide) and obstructions (2.29 µm) with 0.26 µm between them, and the global
router already sees that: inside the macros, 8 µm in from their edges, g12 has
no Metal4 guide at all. TopMetal1 is. Its tracks lie 2.28 µm apart, but a wire
of the minimum width (1.64 µm) and its spacing (1.64 µm) need 3.28 µm, so only
every second track can hold a wire, 1.6 wires in a 7.2 µm routing cell against
the three or four tracks that the global router counts there. Inside the
macros g12 laid 36,722 µm of TopMetal1 guides on 268 nets (g11: 21,069 µm over
the macros, edges included), and where their columns were full the detailed
router fell back to the layers below.

Trial T10 routed c12's database globally with a reserve of 0.35 on TopMetal1
(commit 1c965da), which leaves one or two of its tracks in each cell. The other
layers' reserves are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - First global routes of c12
     - g12
     - T10
   * - TopMetal1 guides inside the macros
     - 36,722 µm, 268 nets
     - 462 µm, 10 nets
   * - Metal5 guides inside the macros
     - 26,702 µm, 91 nets
     - 25,172 µm, 47 nets
   * - TopMetal1 demand
     - 7,234 of 131,922
     - 1,531 of 80,136
   * - Wire length
     - 6,885,705 µm
     - 7,018,660 µm
   * - Overflow
     - 0
     - 0
   * - WNS, TNS before repair
     - -1.73 ns, -22.42 ns
     - -1.73 ns, -32.95 ns

The crossings now go round the macros, through the gaps between the columns
and rows, for 1.9% more wire. The ninth pass carries the change.
