Tenth full pass
===============

The ninth pass (run f7) left setup at -0.707 ns, 89 antenna nets and six clock
pins over the slew limit, all of which need a repair on the detailed routes. The
repair stage could not serve, because routing a routed database again cut the
clock trunk. The trials below found the cause, and the tenth pass puts the
repair stage into the chain from detailed route to the final database.

Opens after a second detailed route (trials W1 to W3)
-----------------------------------------------------

Each trial read run r9's routed database, ran ``detailed_route`` once more with
the route stage's settings, and checked the extraction of the result for opens
(``flow/extract.tcl``). The check passes r9 itself (91,607 nets, 0 open).

.. list-table::
   :header-rows: 1

   * - Trial
     - Before the route
     - Threads
     - Route time
     - Markers
     - Antenna nets
     - Open nets
   * - W2
     - nothing changed
     - 5
     - 1,700 s
     - 0
     - 90
     - 39
   * - W3
     - trunk rule taken off its 55 nets
     - 5
     - 1,513 s
     - 0
     - 89
     - 5
   * - W1
     - wires of the rule's 55 nets destroyed, rule kept
     - 6
     - 1,454 s
     - 0
     - 89
     - 0

W2 gives the same 39 opens as trial A1, so the antenna repair of A1 is not their
cause. Every one of them is a net of the trunk rule (``clock_trunk``, double
width and spacing), ``net27322`` included, which is a repair buffer's clock net
that carries the rule. The router keeps the wires of a routed database as its
first routes (after pass 0 the wire is r9's 5,314,304 um again) and rewrites every net, and
where it kept a wide segment it wrote some segments as single points. In the
DEF of A1, ``clock_trunk_4_14_net`` has ``NEW Metal4 ( 2497440 1015980 200 )``
where r9 has the Metal4 segment from y 1,013.88 um to 1,199.94 um, so 184 um of
the trunk are missing between its via stacks, and ``clk_core`` loses its Metal3
stub from the port pin in the same way::

   [WARNING RCX-0114] Net 137297 clk_core does not start from an iterm or a bterm.
   connectivity: 91607 nets of two or more pins checked, 39 open, 1 extraction warnings

With the rule taken off (W3), the wide segments stay in the database, and 5 nets
still open (``clk_core``, ``clock_feed_0_0_0_net``, ``clock_feed_0_0_2_net``,
``clock_feed_0_0_4_net`` and ``clock_trunk_4_14_net``). With the rule's wires
destroyed and the global-route guides kept (1,418 guides on the 55 nets), the
router lays them again as the route stage did, and no net is open. W1's
extraction reads the same timing as f7's sign-off database::

   connectivity: 91607 nets of two or more pins checked, 0 open, 0 extraction warnings
   extract: setup_slow   -0.707 ns
   extract: tns_slow     -4.224 ns
   extract: hold_fast     0.022 ns

The repair stage therefore destroys the wires of every net of the trunk rule
before each detailed route. A round whose extraction or check fails is not kept,
and the stage then writes the last good round.

Antennas on the global routes (trial N1)
----------------------------------------

The global-route stage repairs antennas with a ratio margin of 10% and leaves no
antenna net, while r9 has 89. Trial N1 routed g13's database globally again with
the stage's settings and read the antenna ratio of those 89 nets on the global
routes. Their largest ratio is a median 0.35 of the limit. Only 22 of them break
the limit there and 34 reach half of it, so no ratio margin at global route
catches them without diodes on most nets. The detailed router lays the long
Metal3 and Metal4 runs that break the rule, and the repair stage repairs them on
the detailed routes.

Flow changes for the pass
-------------------------

* The layer RC is refitted on run f7 (``make check-wire-cap`` on f7 and
  ``flow/fit_layer_rc.py``). TopMetal1 goes from 0.128 to 0.117 fF/um of global
  route, Metal5 from 0.173 to 0.163, and Metal2 to Metal4 move by under 3%.
* The setup margins are set from f7's 95th-percentile losses, rounded up to the
  next 50 ps: 0.45 ns at placement, 0.35 ns after the tree and 0.20 ns at global
  route, in place of 0.25, 0.15 and 0 ns (*ULSYNC specification*, section Timing
  budget).
* The repair stage is in the chain and the final stage reads its database. It
  runs at the route stage's 12 threads, with at most two rounds and two antenna
  passes in each.

Tenth pass (runs p27, c14, g14, r10, e1 and f8)
-----------------------------------------------

``make signoff`` ran from a clean checkout of commit a7a2e70 (RTL 066fa75) with
an empty ``build/``, at the pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Time
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Ninth pass
   * - Placement
     - p27
     - 866 s
     - +0.11
     - 0
     -
     - +0.12, 0 (p26)
   * - Tree
     - c14
     - 341 s
     - -0.06
     - -0.09
     - +0.07
     - 0.00, 0, +0.08 (c13)
   * - Global route, first routes
     - g14
     -
     - -1.38
     - -45.71
     - -0.13
     - -1.73, -32.95 (g13)
   * - Global route, after repair
     - g14
     - 1,878 s
     - -0.58
     - -0.95
     - +0.07
     - -0.47, -1.43, +0.04 (g13)
   * - Detailed route
     - r10
     - 3,717 s
     - -0.695
     - -2.173
     - +0.007
     - -0.707, -4.207, +0.029 (r9)
   * - Repair stage, round 1
     - e1
     - 3,384 s
     - -1.320
     - -7.369
     - +0.036
     - (not in the chain)

The detailed route and repair rows are the repair stage's own extraction at the
slow corner, without the sign-off run. g14 left 0 overflow and 0 antenna nets on
the global routes, with tap means of 2.428 to 2.594 ns. r10 finished with 0
markers and 96 antenna nets.

The repair stage's round 1 buffered 5 clock sinks, repaired on round 0's
extraction to -0.540 ns on its own estimate (139 buffers inserted, 21 cells
resized), and changed 296 nets. With the trunk rule's wires destroyed before
each route, it routed to 0 markers in 700 s, and two antenna passes took the
antenna nets from 95 to 8 and then 1 (2,057 s). Its extraction found no open
net. Setup fell to -1.320 ns, so the round was not kept, and the final stage
read round 0, which is r10's database without fillers::

   eco: round 1 setup_slow -1.320 tns_slow -7.369 setup_fast 2.530 hold_slow 0.191 hold_fast 0.036 extract_time 203 markers 0 antenna_nets 1 antenna_passes {95 8} nets_changed 296 repair_time 163 route_time 700 antenna_time 2057
   eco: round 1 not kept

The worst path of round 1 runs from ``fit.angle_unit.exponent[0]`` to
``fit.angle_unit.x[6]``, and it holds a chain of 27 ``buf_1`` cells of the
setup repair (``rebuffer30852`` to ``rebuffer30876``) between two ``nor2_2``
gates that stand 5 um apart. The chain costs about 3.2 ns on the extraction. The
same repair on r9's routes (trial E7, three threads) strung 28 such cells on
the path to ``fit.angle_unit.x[16]`` and read -1.005 ns against -0.707 ns. This
is the fault that made the tree stage skip buffering in its setup repair.

Sign-off of run f8
------------------

The final stage, views, own checks and the whole sign-off run (``-j 8``,
``--record``) followed. The whole pass took 262 minutes, of which the flow to
the final database took 11,199 s and the sign-off run 2,170 s::

   SIGNOFF FAIL ulsync (not signed off): 25 passed; failed: electrical; open: antenna, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - f7 (ninth pass)
     - f8 (tenth pass)
   * - Setup, ``func``, slow
     - -0.707 ns, 23 endpoints, -4.206 ns
     - -0.695 ns, 13 endpoints, -2.172 ns
   * - Hold, lowest
     - +0.029 ns
     - +0.036 ns (fast)
   * - Antenna nets
     - 89
     - 96, up to 423.23 on Metal3
   * - Clock pins over 150 ps at typical
     - 6, up to 241.14 ps
     - 5, up to 261.21 ps
   * - Electrical
     - pass
     - 2 pins: ``reference.store.memory/A_MEN`` 0.621 ns (0.595 ns), ``buffers.capture[0][136]`` Q 337.1 fF (300 fF)
   * - Power
     - 64.357 mW
     - 63.955 mW
   * - Static IR drop
     - 0.088%
     - 0.092%
   * - Clock insertion and skew, slow
     - 2.441 ns, 0.427 ns
     - 2.444 ns, 0.437 ns
   * - Clock insertion and skew, typical and fast
     - 1.590 and 0.271 ns, 1.114 and 0.180 ns
     - 1.587 and 0.265 ns, 1.105 and 0.163 ns
   * - Wire capacitance, worst layer
     - TopMetal1 +10.1% (fails)
     - Metal4 -1.6%, TopMetal1 -0.4% (passes)
   * - Global route against sign-off
     - 658 ps worst, 440 ps 95th percentile
     - 789 ps worst, 472 ps 95th percentile
   * - 95th-percentile loss against margin
     - 449/250, 329/150, 176/0 ps
     - 456/450, 319/350, 195/200 ps

The refit of the layer RC on f7 brought every layer within 2% of the extraction
(``make check-wire-cap``), and with the margins set from f7's drift the tree and
global route lose less than their margins. Placement loses 6 ps more than its
margin. The electrical misses are new. The repair stage's extraction of round 0
shows both, and its round 1 left both as they were, so its plain
``repair_design`` does not reach them. Their cause is not traced. The own checks pass except ``stage_slack``, and ``views_timing``
passes. The layout picture is ``tenth_pass.png``.

Repair stage by sizing (trial E9)
---------------------------------

Trial E9 ran the repair stage on r10's routes (seven threads) with three changes.
The repair's Steiner estimate of changed nets takes the fitted resistance of
Metal2 to Metal5 (0.44 Ω/um on f7) in place of the platform's 2.07 Ω/um.
``repair_design`` works to half the slew limit and 80% of the capacitance limit,
so that it buffers the long nets of ``o21ai_1``, the kit's only ``o21ai``. The
setup repair sizes and swaps pins only, without buffering. ``repair_design``
then repaired 280 slew, 20 capacitance and 6 fanout violations (152 buffers, 75
cells resized), which took the estimate from -0.695 ns to -0.326 ns, and sizing
took it to -0.167 ns. Round 1 routed to 0 markers, two antenna passes took the
antenna nets from 105 to 8 and then 1, and its extraction found no open net::

   eco: round 1 setup_slow -0.332 tns_slow -0.474 setup_fast 2.536 hold_slow 0.177 hold_fast 0.039 extract_time 219 markers 0 antenna_nets 1 antenna_passes {105 8} nets_changed 641 repair_time 197 route_time 1517 antenna_time 2880

.. list-table::
   :header-rows: 1

   * - Own extraction, slow corner
     - Round 0 (r10)
     - Round 1, e1
     - Round 1, E9
   * - Setup WNS
     - -0.695 ns
     - -1.320 ns
     - -0.332 ns
   * - Setup TNS
     - -2.173 ns
     - -7.369 ns
     - -0.474 ns
   * - Hold, fast
     - +0.007 ns
     - +0.036 ns
     - +0.039 ns
   * - Antenna nets
     - 96
     - 1
     - 1

The round was kept. Its second round had started when the session ended and
gave no figure. No final stage, own check or sign-off run was made on E9's
database. The three changes are in the committed repair stage, and the next full
pass must show them.
