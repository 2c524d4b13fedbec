Seventh full pass
=================

The seventh pass is ``make signoff`` from a clean checkout of commit 6e59778
(RTL 066fa75, the tree of trial K15, detailed routing at twelve threads), on the
machine of the sixth pass. During its global route the tree was changed (trial
K18 below), so the run was stopped and ``make signoff`` was started again in the
same checkout at commit 4069d7e (run c10). The equivalence check then showed
that the tree left 246 lane registers without a clock, so the run was stopped
again and restarted at commit 31db6fe (run c11). Synthesis, floorplan, grid and
placement were kept each time, since none of their inputs had changed, and the
tree and every later stage ran again. The commits from 6e59778 to 31db6fe touch
only the tree stage, the repair stage (which is not in the chain) and the
records.

Unclocked lane registers
------------------------

``signoff run --only equiv`` on the tree databases failed where it passes on the
placement (p24, 6 of 6 items): 246 registers' clocks differ from the synthesised
netlist, 125 of lane 0 and 121 of lane 1, and 178 next states differ downstream.
Each of those registers hangs on a tap of its lane's own trunk whose level-1
buffer has no input::

   fit.lanes[0].lane.address_first: clkbuf_2_0_0_clock_gate_58_tap_11_net ...
       clock_gate_58_trunk_2_1 clock_gate_58_trunk_1_0 unconnected:A

Since commit 034e104 a lane's own trunk starts in the box that holds 80% of its
registers, and each register outside that box is pulled to the box's nearest
point. A register pulled onto the box's edge lay in two leaf boxes, and the first
of them in index order was outside the box, so the trunk builder made a second
buffer at the top level that nothing drove. The tree stage read no constraint
check, so the stage passed, and STA left those registers out as unclocked. Every
timing figure of runs c9 and g9 and of trials K10 to K18 therefore leaves out the
lane paths that start or end at these registers. The point now stays one unit
inside the box, the trunk builder stops on sinks outside its top box, and the
tree and global-route stages run ``check_setup``, which reports the 246 pins on
K15's database and is clean on run c11. ``equiv`` passes on c11's database (6 of
6 items, with the split clock gate).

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
     - 142 s
   * - p24, placement
     - WNS -0.30 ns, TNS -0.82 ns (p23: the same); starting utilization 52.41%
     - 342 s global placement, 660 s repair
   * - c10, clock tree
     - WNS -0.23 ns, TNS -0.64 ns, hold +0.08 ns; 89,403 instances (K18: the
       same); 246 lane registers unclocked; stopped in global route
     - 289 s
   * - c11, clock tree (commit 31db6fe)
     - WNS -0.20 ns, TNS -0.43 ns, hold +0.07 ns; 477 balancing buffers, 89,816
       instances; ``check_setup`` clean, ``equiv`` passes
     - about 300 s
   * - g11, global route
     - First routes: WNS -3.07 ns, TNS -158.55 ns, hold -0.30 ns. Taps balanced
       on the global routes (spread 0.680 ns, 669 buffers added, then 54
       removed) to means of 3.004 to 3.188 ns. Setup repair -1.663 to -1.506 ns
       (159 buffers, 140 cells sized); hold repair 6 buffers; 0 antenna nets,
       no overflow. WNS -1.58 ns, TNS -11.66 ns, hold +0.04 ns, so the stage
       stopped at its bar of -1.5 ns and wrote ``grt_failed.odb``
     - 2,787 s

Rebuffer chains at global route
-------------------------------

The worst path of trial K16 ends at ``fit.angle_unit.x[2]``, and 2.1 ns of its
delay lies in 19 ``sg13g2_buf_1`` in series, within 16 µm of each other, each
driving only the next. They are not hold buffers (those are named ``hold``): the
global-route stage's setup repair added them, 151 ``rebuffer`` cells in all,
and this is the only chain longer than two. At the fast corner the path keeps
1.46 ns of hold slack with them, so nothing needs the delay.

Trial K17 removed the chain on K16's database inside an incremental global
route and read the timing again. ``x[2]`` gained 1.6 ns, but the joined net from
``_233893_`` came back from the incremental route at 111 fF against 11 fF before,
and the path to ``x[15]``, which shares that driver, lost 0.65 ns:

::

   before:  worst slack max -1.24   tns max -3.93
   after:   worst slack max -1.78   tns max -10.90
            2    0.111    0.719    0.599    8.164 ^ _233893_/Y (sg13g2_nor2_2)

The placement stage removes such chains and repairs by sizing alone, but at
global route the removal is not kept, because the incremental route of the
joined net undoes the gain. The cause of that detour, in the crowded area of
the angle unit above the LTF buffer array, is still open.

Split clock gate
----------------

On K16's first global routes, before balancing, the tap of
``coarse.previous_gate`` reached its registers at a mean of 3.090 ns, 0.29 ns
after the next latest tap, and the balancing padded every other tap toward it.
The gate has 74 registers, 37 south of the LTF buffer array (y 123 to 306 µm)
and the rest north of it or in its east column, and its one tree of 34 buffers
crossed the array, 1.56 ns from tap to registers. The tree stage now gives such a
gate a twin on the same clock, enable and test enable, and each takes the
registers of its side (specification, section Clock tree). Trial K18 ran the
tree stage with it on p23's placement and a global route without repair:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - First global routes
     - K15 tree
     - K18 tree
   * - Latest tap mean
     - 3.090 ns (``coarse.previous_gate``)
     - 2.796 ns (a macro tap with six balancing buffers)
   * - Latest tap mean less its removable balancing buffers
     - 2.962 ns
     - 2.559 ns
   * - The two halves of ``coarse.previous_gate``
     -
     - 2.570 and 2.496 ns

The tree stage's own figures do not change (WNS -0.23 ns, TNS -0.64 ns, hold
+0.08 ns). The sign-off's equivalence checks prove clock gates as enables and
accept cloned gates, but they have not yet run on a netlist with the twin.

Repair stage parasitics
-----------------------

The repair stage on the extracted routes timed each net that it changed without
its wire (run e4), because a SPEF read in the session leaves the resizer no
estimate for new nets. Trial E3 wrote a SPEF of K16's own estimates, read it back
with the slow corner's capacitance doubled, set the parasitics source to
placement and ran ``repair_design``. The read nets kept their doubled values, the
nets that the repair changed got placement estimates (a split 0.22 pF net came
back as two nets of 0.02 pF), and the resizer raised no EST-0104. The stage now
does this, and it also stops when its routing rewrites an untouched clock or port
net, the other fault of run e4.

Global route of run g11
-----------------------

With every lane register clocked, the lane trunks set the insertion delay. On
c11's first global routes (trial K19, the same global route without repair) the
latest taps are those of lane 1's own trunk in the west column of the array's
east half (``clock_gate_58_tap_16`` to ``_20``), whose inputs switch at 2.21 to
2.28 ns against 1.78 to 1.90 ns at the lane's other taps and about 1.7 ns at the
main trunk's. The walk from the root shows where the 0.4 ns goes::

   clock_gate_58_trunk_2_2   (1833, 684)   out 1.434 ns
   clock_gate_58_trunk_3_4   (1839, 347)   out 2.051 ns
   clock_gate_59_trunk_2_2   (1833, 680)   out 1.448 ns   (lane 0, same geometry)
   clock_gate_59_trunk_3_4   (1839, 355)   out 1.645 ns

The three trunks that cross the array's south half (the main trunk and both lane
trunks) all move their vertical branch into the 60 µm gap between the two SRAM
columns, which is also the only Metal2 to Metal4 passage for signals across the
array. Lane 0's and the main trunk's branches took Metal4 there (863 and 704 µm
of guides), and lane 1's was detoured over Metal5 (2,377 µm of Metal5 guides for
a 677 µm span).

The tree stage now keeps, for each branch that it moves off the macros, every
clear line within the parent's box together with the middle of each gap, and
each large gate's trunk takes the line that the fewest trunks use so far, the
main trunk counting on the nearest one. In the column gap the main trunk keeps
the nearest line and the lane trunks take the middle and the far side. Trial K20 ran
the tree stage with it on p24's placement (WNS -0.23 ns, TNS -0.61 ns, hold
+0.07 ns, 438 balancing buffers) and a global route without repair:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - First global routes
     - K19 (c11's tree)
     - K20
   * - Inputs of lane 1's taps 16 to 20
     - 2.21 to 2.28 ns
     - 1.81 ns at the latest
   * - Latest tap mean less its removable balancing buffers
     - 3.124 ns (``clock_gate_58_tap_17``)
     - 2.678 ns (the same tap)

The global-route stage's balancing, repairs and detailed routing were not run on
K20.

The worst path of g11 is the angle unit's again, from ``shift_select_x[5]`` to
``x[2]``, with 0.32 ns of launch-capture skew, a ``nand4_1`` driving 72 fF in
1.14 ns, and again a chain of ``buf_1`` cells from the setup repair on the net
from ``_233893_`` (2.6 ns). Run g11 missed the stage's bar by 0.08 ns.

Detailed routing as a trial
---------------------------

The bar of -1.5 ns keeps detailed routing for databases near closure, and it
stays. To measure the extraction, the repair stage and the routing time on the
current tree, ``grt_failed.odb`` of run g11 was copied by hand to the stage's
database and routed with ``flow/detail_route.tcl`` at twelve threads, outside
``make``, as trial r7. Its results are a trial's and not a run of record.

Logic in the array's channels
-----------------------------

Trial B1 measured the nets on the worst paths that have pins on both sides of a
macro. On K16's global routes 122 of the 200 worst endpoints have such a net
(12% of their data delay, mostly as weak drivers slowed by the long load), and
on K15's first global routes 192 of 200 (36% of their delay). Of the 73
straddling nets on the worst first-route paths, 66 have one pin in one of the
two pin channels of the LTF buffer array and the other above or below it. Global
placement had filled each channel to 55 to 60%, and only 17% of a channel's area
was its bank's pin and capture registers. No layer overflowed and TopMetal1 was
2.2% used, so the detours were the router's choice round the macros, not a lack
of tracks, and ``global_route -critical_nets_percentage 10`` changed nothing
(the same wire length and timing as K15's first routes).

The floorplan now puts a soft blockage of 50% density over each channel's region.
Global placement counts half of it as taken, and detailed placement ignores it (a
hard partial blockage made it empty the channels, with 1,250,000 µm of total displacement).
Placement, tree and first global route ran at three threads from the synthesis of
run p23; a control run of the old floorplan at the same thread count repeated
K15's figures exactly.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - K15 (old floorplan)
     - B1 (blockage)
   * - Channel cells after placement
     - 4,950 and 4,984 (55%, 60%)
     - 2,079 and 2,419 (31%, 36%)
   * - Placement WNS, TNS
     - -0.30 ns, -0.82 ns
     - +0.12 ns, 0
   * - Tree WNS, TNS, hold
     - -0.23 ns, -0.64 ns, +0.08 ns
     - 0.00 ns, 0, +0.07 ns
   * - First global routes: WNS, TNS
     - -3.30 ns, -176.28 ns
     - -1.67 ns, -26.21 ns
   * - First global routes: hold WNS, TNS
     - -0.65 ns, -12.28 ns
     - -0.14 ns, -3.22 ns
   * - Wire length on the first global routes
     - 7,049,095 µm
     - 6,892,740 µm
   * - Straddling nets, of them detoured
     - 1,163, 646
     - 1,060, 417

Both tree databases carry the fault of the section Unclocked lane registers, so
their tree and first-route figures leave out the 246 lane registers; placement's
do not. The worst first-route paths of B1 are clock-gate enables from
``registers.access_addr`` to ``registers.next_alloc_entry``, up to -1.67 ns on
nets of 560 to 630 µm behind weak drivers, which the stage's repair buffers. The
global-route stage's repairs, detailed routing and sign-off were not run on B1.

Trial r7 and its final database
-------------------------------

The router reached no marker after twelve passes (49,268, 21,478, 19,976,
1,491, 433, 191, 83, 20, 15, 15, 15, 0) in 5,814 s at twelve threads, against
25 minutes for one pass at eight threads in run r6. It left 88 nets over the
antenna ratio, which the route stage does not repair. The final stage (f6,
224 s) read WNS -1.19 ns, TNS -6.36 ns and hold -0.01 ns on its own nominal
extraction. The own checks, run by hand on f6:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Figures on f6
   * - Clock report (extracted, sign-off's wire scale)
     - slow 3.023 ns insertion, 0.525 ns skew (insertion misses 2.7 ns); typical
       1.974 and 0.348 ns; fast 1.429 and 0.281 ns
   * - Wire capacitance, estimate against OpenRCX
     - Metal2 +3.6%, Metal3 -3.2%, Metal4 -1.6%, Metal5 -1.7%, TopMetal1 +16.7%
       (5.96 against 5.10 pF, misses 10%); resistance of all layers and vias
       16,394 against 16,393 kΩ
   * - Slack correlation, global route against sign-off
     - worst difference 761 ps, mean 226 ps, 95th percentile 472 ps on the 500
       worst endpoints (limit 200 ps)
   * - 95th-percentile slack loss to sign-off
     - placement 857 ps (margin 250 ps), tree 672 ps (150 ps), global route
       297 ps (0 ps)
   * - Cell roles
     - pass

This is the first routed run with the fitted layer RC. The capacitance of
Metal2 to Metal5 now lies within 4% of the extraction (run f5 with the
platform's values: up to 11.8%), and TopMetal1 misses on 2% of the wire. The
slack losses of placement and tree include the global-route balancing, which
moved every tap by up to 0.9 ns after those stages, and the detours that trial B1
removes.

The repair stage on r7
----------------------

Trial E4 ran ``flow/eco.tcl`` on r7's routes at six threads and stopped at the
clock delay step, which read the balancing buffer's delay from a variable that
the balancing procedure keeps to itself. Trial E5 ran it again with the value
set in the stage. On the extraction (slow corner at 1.12 times the wire
capacitance) r7 reads WNS -1.51 ns, TNS -30.83 ns and hold +0.01 ns, and the
taps' means spread over 0.354 ns. The stage balanced them to 2.831 to 3.017 ns
(40 buffers added, 47 removed), buffered 10 clock sinks over 200 ps of slew,
repaired slew, capacitance and setup (WNS -1.54 ns, TNS -14.02 ns), delayed no
register's clock, added 69 hold buffers (+0.03 ns) and changed 1,019 nets, 693
of which it unrouted for routing again.

Its detailed routing then rewrote the whole block, not only the changed nets.
The router started from r7's routes and reached no marker after seven passes
(3,908, 1,248, 1,220, 139, 1, 1, 0; 23 min 28 s for the routing itself at six
threads), and afterwards the wire of every one of the 93,345 nets that the stage
had not changed differed from before in its shape count or length. Among them
were 5,277 clock and port nets, so the stage stopped, as it now must::

   eco: detailed route done after 2520 s
   eco: 93345 of 93345 untouched nets were routed again
   ERROR: routing changed 5277 untouched clock or port nets: clock_pad_grt_454_net ...

This confirms the first fault of run e4 as a property of the router, which
rewrites every net when it runs on a routed database, and not of the stage's
unrouting. The repair stage therefore cannot keep the balanced trunk as routed.
It has to be built as repair, routing of the whole block again, extraction and
a check of the result, round by round, and that is not done yet. The stage
stays out of the chain.

Sign-off run on f6
------------------

.. image:: seventh_pass.png
   :alt: Routed layout of trial r7 (GDS of f6, drawn by flow/final_image.py)

``signoff run signoff/ulsync.toml -j 8`` on trial r7's final database (f6), by
hand and without ``--record``, ended SIGNOFF FAIL: 24 checks pass, ``rtl`` and
``record`` fail, and ``antenna``, ``slack``, ``clocks`` and ``electrical`` stay
open under their pending rows.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - f5 (run of record, RTL cb96c56)
     - f6 (trial r7, RTL 066fa75)
   * - ``slack``
     - setup -1.609 ns at slow, 366 endpoints
     - setup -1.5105 ns at slow, 126 of 23,227 endpoints, 25.62 ns in all
       (``fit.angle_unit.x[7]`` to ``x[2]``); hold met in both modes
   * - ``electrical``
     - 46 pins over the slew limit, 40 over the capacitance limit at slow
     - 1 pin over the slew limit in each mode (``reference.store.memory/A_MEN``,
       0.657 ns against 0.595 ns), none over capacitance
   * - ``clocks``
     - six clock pins over 150 ps at typical, up to 229.45 ps
     - ten clock pins over 150 ps at typical, up to 216.42 ps
       (``coarse.previous_difference[0][6]``)
   * - ``antenna``
     - 98 nets
     - 88 nets, up to a ratio of 531.66 on Metal3 at a pin register of bank 1
   * - ``rtl``
     - fails on 44 unpaired register bits
     - every item proved; fails only because the pending row then has nothing
       to hold, so the row is removed
   * - ``record``
     - passes
     - fails: power 64.736 mW against 72.782 mW recorded from f5, since this run
       was not recorded

``equiv``, ``gatesim``, ``crossings``, ``lvs``, ``drc``, ``routing``, ``power``,
``ir``, ``grid``, ``macros``, ``corners``, ``sdc``, ``constrained``,
``exceptions``, ``placement``, ``structure``, ``size``, ``bench``,
``coverage``, ``mutants``, ``design`` and ``lock`` pass. The run took about 40
minutes beside the other work. Its figures are a trial's: the database was
routed by hand from a global route that missed the stage's bar.
