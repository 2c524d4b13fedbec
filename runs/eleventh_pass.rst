Eleventh full pass
==================

The tenth pass (run f8) put the repair stage into the chain, but its round lost
setup and was not kept. Commit 03aa0c1 changed the stage's repairs at their cause
(sizing only in the setup repair, slew to half the limit, the fitted Steiner
resistance), and trial E9 showed one round on r10's routes. The eleventh pass
runs that stage in a whole ``make signoff`` for the first time.

Eleventh pass (runs p28, c15, g15, r11, e2 and f9)
--------------------------------------------------

``make signoff`` ran from a clean checkout of commit 03aa0c1 (RTL 066fa75) with
an empty ``build/``, at the pinned thread counts, on a machine that was new to
this session. Every stage up to detailed routing gave the same figures as the
tenth pass, so the flow repeats across machines at its pinned thread counts.
The stages ran about twice as fast as in the tenth pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Time
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Tenth pass
   * - Placement
     - p28
     - 395 s
     - +0.11
     - 0
     -
     - +0.11, 0 (p27)
   * - Tree
     - c15
     - 180 s
     - -0.06
     - -0.09
     - +0.07
     - -0.06, -0.09, +0.07 (c14)
   * - Global route, after repair
     - g15
     - 849 s
     - -0.58
     - -0.95
     - +0.07
     - -0.58, -0.95, +0.07 (g14)
   * - Detailed route
     - r11
     - 1,913 s
     - -0.695
     - -2.173
     - +0.007
     - -0.695, -2.173, +0.007 (r10)
   * - Repair stage, round 1
     - e2
     -
     - -0.332
     - -0.474
     - +0.039
     - -1.320 (e1, not kept)
   * - Repair stage, round 2
     - e2
     - 3,109 s in all
     - -0.206
     - -0.389
     - +0.039
     -

The detailed route and repair rows are the repair stage's own extraction at the
slow corner. r11 left 0 markers and 96 antenna nets, as r10 did. Round 1 of e2
gave E9's figures exactly. It buffered 5 clock sinks, repaired 280 slew, 20
capacitance and 6 fanout violations (152 buffers, 75 cells resized) and sized 55
cells, changed 641 nets, and two antenna passes took the antenna nets from 105 to
8 and then 1. Round 2 changed 187 nets, and its antenna passes went from 11 to 3
and then 0. Both rounds were kept and routed to 0 markers, and neither
extraction found an open net::

   eco: round 1 setup_slow -0.332 tns_slow -0.474 setup_fast 2.536 hold_slow 0.177 hold_fast 0.039 extract_time 78 markers 0 antenna_nets 1 antenna_passes {105 8} nets_changed 641 repair_time 67 route_time 417 antenna_time 937
   eco: round 2 setup_slow -0.206 tns_slow -0.389 setup_fast 2.534 hold_slow 0.178 hold_fast 0.039 extract_time 79 markers 0 antenna_nets 0 antenna_passes {11 3} nets_changed 187 repair_time 57 route_time 417 antenna_time 933

Sign-off of run f9
------------------

The final stage, the views, the own checks and the whole sign-off run (``-j 8``,
``--record``) followed. The pass took 146 minutes, of which the flow to the final
database took 6,829 s and the sign-off run 976 s::

   SIGNOFF FAIL ulsync (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``antenna`` and ``clocks`` fail only because their pending rows name nothing
that fails: f9 has no antenna net and no clock pin over the slew limit. The rows
are removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - f8 (tenth pass)
     - f9 (eleventh pass)
   * - Setup, ``func``, slow
     - -0.695 ns, 13 endpoints, -2.172 ns
     - -0.206 ns, 3 endpoints, -0.389 ns
   * - Hold, lowest
     - +0.036 ns
     - +0.039 ns
   * - Antenna nets
     - 96
     - 0
   * - Clock pins over 150 ps at typical
     - 5, up to 261.21 ps
     - 0
   * - Electrical
     - 2 pins
     - 1 pin: ``buffers.capture[0][136]`` Q drives 339.1 fF at slow and 303.9 fF at typical (limit 300 fF)
   * - Power
     - 63.955 mW
     - 63.986 mW
   * - Clock insertion and skew, slow
     - 2.444 ns, 0.437 ns
     - 2.533 ns, 0.530 ns
   * - Clock insertion and skew, typical and fast
     - 1.587 and 0.265 ns, 1.105 and 0.163 ns
     - 1.634 and 0.315 ns, 1.128 and 0.189 ns
   * - Wire capacitance, Metal2 to TopMetal1
     - +1.4, -0.4, -1.6, +0.6, -0.4%
     - +0.6, +0.1, -1.1, +2.9, -0.7%
   * - Global route against sign-off
     - 789 ps worst, 472 ps 95th percentile
     - 1,417 ps worst, 940 ps 95th percentile, mean 287 ps
   * - 95th-percentile loss against margin
     - 456/450, 319/350, 195/200 ps
     - 408/450, 261/350, 114/200 ps

The worst path runs from ``fit.angle_unit.x[15]`` back to its own D input through
the angle unit's iteration. It ends on an ``o21ai_1`` that drives 83 fF of routed
wire to the register in 0.67 ns (0.82 ns of slew), below half the slew limit,
so the slew repair leaves it, and sizing cannot help, since the kit has no larger
``o21ai``. The A_MEN slew of f8 is repaired. The load of
``buffers.capture[0][136]`` is not. Its three pins lie between x = 776 and
926 um, one of them a repair buffer in the channel between two LTF buffers, but
its route runs west to x = 612 um, round the west edge of those SRAMs (x = 616.56
um), and the net extracts at 297 fF nominal. The resizer estimates the net on its Steiner tree,
which has no detour, and the register is a scan flip-flop on the don't-use
list, which the resizer may not size. Insertion delay and skew at slow grew by
89 and 93 ps over f8, since the rounds reroute the trunks, which are not balanced
again. Both are within the specification's 2.7 and 0.6 ns.

Every own check passes except ``stage_slack``, whose only miss is global route
against sign-off. Each stage's 95th-percentile loss is now within its margin.

Global route against sign-off on run f9
---------------------------------------

The difference grew from f8's 789 ps to 1,417 ps, because the repair stage now
changes what global route saw. To find its parts, ``flow/trace_paths.tcl`` wrote
the worst path to 44 endpoints at global route (g15's database, global-route
estimate) and at sign-off (f9's SPEF with the slow scale), both in ``func`` mode
at the slow corner with the flow's constraints: the 25 largest differences among
global route's 500 worst endpoints, global route's ten worst and sign-off's ten
worst. ``scripts/compare_paths.py`` split each difference into the launch clock,
the data path, the capture clock and the setup time. Over the 44 endpoints the
mean absolute part is 166 ps in the launch clock, 700 ps in the data path and
116 ps in the capture clock.

.. list-table:: Largest differences, global route less sign-off (run f9, slow corner, ps)
   :header-rows: 1
   :widths: 44 10 10 12 10 14

   * - Endpoint
     - Slack
     - Launch
     - Data path
     - Capture
     - Largest stage on the path at global route
   * - ``buffers.bank[0].symbol[1].data_pin[1][40]``/SCE
     - -1,417
     - +155
     - +1,260
     - +102
     - ``buf_1``, 235 fF, 1.48 ns slew
   * - ``coarse.current_imag[1][5]``/SCE
     - -1,368
     - +155
     - +1,272
     - +165
     - same scan-enable tree
   * - ``coarse.rounded_real[1][10]``/D
     - -1,282
     - +190
     - +1,016
     - +180
     - ``xnor2_1``, 137 fF, 1.76 ns slew (7 fF at sign-off)
   * - ``registers.next_alloc_entry[3]`` gate/SCE
     - -1,256
     - +155
     - +1,095
     - +82
     - ``buf_1``, 176 fF, 1.11 ns slew
   * - ``coarse.rounded_imag[1][10]``/D
     - -1,179
     - +190
     - +895
     - +183
     - ``xnor2_1``, 138 fF, 1.77 ns slew (19 fF at sign-off)
   * - ``registers.result_bank_table[1].result_entry[9]`` gate/GATE
     - -1,004
     - +193
     - +529
     - +47
     - ``nor3_2``, 144 fF, 1.47 ns slew (53 fF at sign-off)
   * - ``registers.core_rdata[10]``/D
     - +596
     - +204
     - -588
     - +200
     - another start point at sign-off
   * - ``coarse.update_step_imag[18]``/D
     - -572
     - +193
     - +584
     - +200
     - ``o21ai_1``, 108 fF, 1.62 ns slew (44 fF at sign-off)
   * - ``fit.angle_unit.x[15]``/D
     - -372
     - +3
     - +262
     - +48
     - ``o21ai_1``, 85 fF, 1.29 ns slew

Two causes stand out:

* The large differences lie on nets whose slew at global route is 1.1 to 1.8 ns,
  driven by a weak cell (``buf_1`` in the scan-enable tree, ``xnor2_1``,
  ``nor3_2``, ``o21ai_1``) into 100 to 240 fF. Global route repaired slew only to
  80% of the kit's 2.5 ns limit, so it timed these nets as they were. The repair
  stage, which works to half the limit, then buffered most of them (their load at
  sign-off is 7 to 53 fF), and their stage delays fell by 0.7 to 1.2 ns. On the
  scan-enable tree the ``buf_1`` cells kept about the same load, yet each is 0.37
  to 0.48 ns faster at sign-off, with about half the output slew. Whether the
  input slews or the extracted RC cause that part has not been traced. The setup time at a
  clock gate's GATE pin follows the data slew too, 0.33 to 0.35 ns larger at
  global route.
* The clock reads mostly 50 to 230 ps later at global route than at sign-off,
  at both ends of a path. The launch and capture parts differ by up to 100 ps on one
  path, so the skew estimate adds its own share.

Among the ten in the table, global route is pessimistic at every endpoint
except ``registers.core_rdata[10]``, whose worst path at sign-off starts
elsewhere. At ``fit.angle_unit.x[15]`` the worst path starts at another register
at global route and at the register itself at sign-off.
The signed mean over the 500 endpoints is -253 ps. The first cause is
repaired at its stage by trial L1 below. The second has not been traced.

Slew to half the limit before routing (trial L1)
------------------------------------------------

Trial L1 ran commit 03aa0c1 from synthesis to global route (four threads for the
tree and global route) with ``repair_design -slew_margin 50 -cap_margin 20`` in
place of the plain repair at placement and after the tree, and in place of
``-slew_margin 20`` at global route. The repair stage already works to that bound,
so every stage from placement on now does. In the message of commit d9be521
the trial is called T1, a name that the third pass had used.

.. list-table::
   :header-rows: 1

   * - Figure
     - g15 (eleventh pass)
     - L1
   * - Placement WNS
     - +0.11 ns
     - +0.06 ns
   * - Tree WNS, TNS
     - -0.06, -0.09 ns
     - -0.16, -0.16 ns
   * - Slew violations found at global route (at the stage's bound)
     - 131
     - 380
   * - Global route after repair, WNS, TNS, hold
     - -0.58, -0.95, +0.07 ns
     - -0.39, -0.68, +0.03 ns
   * - Design area after global route
     - 2,202,061 um2
     - 2,210,303 um2 (+0.4%)
   * - Overflow, antenna nets on the global routes
     - 0, 0
     - 0, 0

The change went into the flow (commit d9be521), and the twelfth pass runs it.

Files
-----

Every figure above comes from the logs of the eleventh pass's checkout
(``build/``, not committed) and from ``runs/signoff.csv`` as that run wrote it.
The path lists of the trace were read, not committed.
