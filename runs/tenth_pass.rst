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
