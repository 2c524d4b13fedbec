Sixth full pass
===============

.. note::

   The trees of this pass (run c9 and trials K10 to K16) left 246 lane registers
   without a clock, on a trunk buffer that nothing drove, so their timing figures
   and those of run g9 leave out the lane paths at those registers. The cause and
   the fix are in ``seventh_pass.rst``, section Unclocked lane registers.

The sixth pass is ``make signoff`` from a clean checkout of commit 034e104, which
carries the RTL change for the rtl check's unpaired registers (specification,
section Changes after the freeze) and a clock tree with smaller buffers and
shorter gated trunks. Before it, the fifth pass's commit was built again on a
new, slower machine, and the tree was changed in trials on that placement.
Stages up to placement ran at four threads and the back end at eight.

Repeat of the fifth pass
------------------------

``make signoff`` from a clean checkout of commit 702338a (RTL 8ea2b50, the flow
of the fifth pass) gave runs p22, c8 and g8. Their figures equal those of p21,
c7 and g7 to the last digit (placement +0.26 ns, tree -0.46 ns and 2,617 hold
buffers, global route -1.24 ns, TNS -27.81 ns, hold -0.03 ns, tap means 3.321
to 3.535 ns), so the stages repeat on another machine at their pinned thread
counts. This machine is slower: synthesis took 178 s, global placement 465 s,
repair 290 s, the tree 405 s and the global route 3,798 s, against 45, 105, 78,
101 and 749 s in the fifth pass. Its detailed routing was stopped at once,
because run r5 has shown where it goes and the sixth pass needed the cores.

Clock buffers and the register block
------------------------------------

Run r5's routing markers lay in the register block below the fabric pins (x 800
to 1,200 µm, y 1,200 to 1,368 µm). After the tree of run c8, the cells of that
area cover 84% of it, against about 50% around it. Of its 2,106 cells, 260 are
``sg13g2_buf_16``. The tree builder had chosen ``buf_16`` for every node of
every tree (``CTS-0051 Sink buffer is sg13g2_buf_16``), 3,632 in all, which take
165,000 µm², 4.5% of the core. A leaf of eight flip-flops needs nothing that
strong.

Trial K9 ran the tree stage on p22's placement with ``buf_4`` leaves and
``buf_8`` branches (``-sink_clustering_buffer``, ``-tree_buf``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage
     - c8
     - K9
   * - Tree buffers (``buf_16``, ``buf_8``, ``buf_4``)
     - 3,632, 0, 0
     - 1,238, 2,212, 176
   * - Design area after the stage
     - 2,225,613 µm², 61%
     - 2,170,931 µm², 59%
   * - Register block below the fabric pins
     - 84% of its area
     - 72%
   * - Tap means before balancing
     - 1.522 to 2.439 ns
     - 1.524 to 2.463 ns
   * - Setup after repair, hold buffers
     - -0.46 ns, 2,617
     - +0.13 ns, 2,532

Insertion delay on the tree's estimate stays within 0.03 ns. Whether the lower
density shortens detailed routing is shown by the sixth pass below.

Shorter gated trunks
--------------------

The latest taps of run c8 hang below the gate of fit lane 1 (before balancing,
2.439 ns at ``clock_gate_57_tap_16``), then below the bound-bank gates (2.33 ns).
Their paths on the tree's estimate, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage of lane 1's path
     - Output (ns)
     - Note
   * - ``clock_trunk_root``, head feeder, feeder
     - 0.175, 0.319, 0.479
     - head buffer because the box holds 39 gates
   * - lane gate (``sg13g2_slgcp_1``)
     - 0.904
     -
   * - lane trunk, levels 0 to 4
     - 1.203 to 1.828
     - five buffers
   * - tap
     - 1.963
     - tree builder's tree below it, about 0.6 ns

Lane 1's trunk started at level 0, the whole core, because 127 of its 844
flip-flops lie a little west of the core's middle. Lane 0's, with none there,
started at level 1. Trial K10 starts a large gate's own trunk in the smallest
box that holds 80% of its registers, the rest joining the nearest tap, and gives
the large gates feeders of their own, without a head buffer. Lane 1's trunk then
starts at level 1 and the bound banks' at level 3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree stage on p22's placement
     - c8
     - K9
     - K10 (K9 and the trunks)
   * - Latest tap mean before balancing
     - 2.439 ns
     - 2.463 ns
     - 2.262 ns
   * - Tap means after balancing
     - 2.374 to 2.501 ns
     - 2.376 to 2.524 ns
     - 2.199 to 2.341 ns
   * - Balancing buffers
     - 658
     - 677
     - 443
   * - Setup, hold buffers
     - -0.46 ns, 2,617
     - +0.13 ns, 2,532
     - +0.13 ns, 2,305

The latest taps of K10 are the rotation gate's (144 flip-flops over the whole
core, 2.262 ns) and the result-table entries' (2.21 to 2.25 ns). Trial K11 gave
the rotation gate a trunk of its own too (threshold 128 registers); its
registers hold no box at 80%, its trunk started at level 0, and the latest mean
stayed at 2.264 ns, so that change was not kept. Commit 034e104 carries K10.

Tree against global route
-------------------------

On the global routes of g8, before their own balancing, the tap means spread
over 1.022 ns, against 0.13 ns on the tree's estimate. The same paths, stage by
stage, on the two estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage output (ns)
     - Tree estimate
     - Global routes
     - Step added
   * - ``clock_trunk_0_0`` (main trunk, level 0)
     - 0.713
     - 0.900
     - 0.105
   * - ``clock_tap_6`` (main trunk, level 5)
     - 1.498
     - 1.885
     - 0.03 to 0.07 a level
   * - lane 1 gate
     - 0.904
     - 1.075
     - 0.128
   * - ``clock_gate_57_trunk_3_4``
     - 1.697
     - 2.475
     - 0.497
   * - ``clock_gate_57_tap_16``
     - 1.963
     - 2.910
     -

Most levels gain 0.03 to 0.1 ns from the fitted layer RC with the slow corner's
12% and the vias, which the tree's single clock wire RC leaves out. One step of
lane 1's trunk gains 0.5 ns: ``clock_gate_57_trunk_2_2_net`` runs 683 µm
between its pins but has 3,420 µm of route guides, a detour of the kind seen
on the main trunk in run f3. The gated trunks share the main trunk's branch
positions but keep the default rule, which the router treats like any signal
net. The global-route stage
balances this away by padding every other tap to the latest, which sets the
insertion delay of the whole tree.

Rtl check on the changed RTL (trial K12)
----------------------------------------

``signoff run signoff/ulsync.toml --only rtl`` on the synthesized database of
RTL 066fa75, linked as the final database in a separate checkout: 11,332 of
11,332 registers, 101 of 101 outputs and 1,898 of 1,898 macro inputs proved.
The verdict is still FAIL, on one item only: the check asks for the pending
rtl row to be removed, since nothing fails under it. The row stays until a
whole run checks the final netlist. On the same RTL, ``--only
lock,design,bench,coverage,size`` passes (workload 2,537 cycles, lines 99.33%,
branches 98.94%), ``--only mutants`` catches 30 of 30 and 17 of 20 with the same
three survivors, and the four-state and lane clock gating scripts pass.

Sixth pass to the global routes
-------------------------------

``make signoff`` from a clean checkout of commit 034e104 (RTL 066fa75, tree of
trial K10).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Stage
     - Figures (slow corner, ``func``; hold at the fast corner)
     - Wall time
   * - Synthesis
     - 148,744 cells
     - 172 s
   * - p23, placement
     - WNS -0.30 ns, TNS -0.82 ns (target -0.376 ns), worst on the coarse
       estimator's ``update_step_imag``; starting utilization 52.41%
     - 373 s global placement, 788 s repair
   * - c9, clock tree
     - WNS -0.34 ns, TNS -1.10 ns, hold +0.08 ns after 2,036 hold buffers; tap
       means 2.164 to 2.292 ns after 409 balancing buffers; 59% utilization
     - 387 s
   * - g9, global route
     - First routes: WNS -0.95 ns, TNS -46.50 ns, hold -1.16 ns (g8: -6.49 ns,
       -408.47 ns, -0.51 ns). Taps balanced on the global routes (spread 1.558
       ns, 1,411 buffers added, then 179 removed) to means of 3.507 to 3.737 ns.
       After repair: WNS -0.95 ns, TNS -33.88 ns, hold -0.02 ns, no overflow, no
       antenna net, 62% utilization; 29 pins over the slew limit (up to 4.48 ns
       on ``buffers.bank[1].symbol[1].address_pin[1]``), 12 over the
       capacitance limit and 15 over the fanout limit
     - 4,403 s, of which 2,207 s hold repair

The RTL change costs placement 0.56 ns against run p21. Synthesis of the new RTL
uses more upsized cells (specification, section Changes after the freeze), and
the worst placed path is again the coarse estimator's step sum. The target of
-0.376 ns is still met. The tree ends 0.2 ns earlier than c7 on its own
estimate, and the first global routes lose 0.95 ns instead of 6.49 ns.

The balancing on the global routes then sets the insertion delay to 3.7 ns. To
find the taps that set it, the tree of c9 was routed again globally with the
stage's settings and its taps were timed before any balancing. The latest are
those of the result-table entry gates (``registers.result_bank_table``), up to
3.964 ns at ``clock_gate_24_tap``, against 2.5 to 2.7 ns for most other taps.
These gates drive 63 registers spread over the whole core, so each stands at
the core's centre, which lies in the LTF buffer array. On the global routes the
gate switches 1.1 to 1.4 ns later than on the tree's estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - ``clock_gate_24``, stage output (ns)
     - Tree estimate
     - Global routes
   * - feeder (at the lead buffer, south edge)
     - 0.508
     - 0.554
   * - entry gate (``sg13g2_slgcp_1``, at 1,217, 684 µm)
     - 0.888
     - 1.983
   * - driver
     - 1.106
     - 2.564
   * - tap
     - 1.236
     - 2.856

The feeder's own stage gains little. The gate's stage gains 1.1 ns and the
driver's 0.46 ns, on short nets inside the array's pin channels, where the
legalizer put the 23 gates, drivers and taps of the core's centre box.

Trial K13 put the feeders of a box with a head buffer beside its gates instead
of beside the head, so that the head drives the long wire once. On the tree's
estimate the latest tap mean before balancing rose from 2.228 to 2.432 ns and
setup after the tree from -0.34 to -0.67 ns. On the global routes the latest
tap mean rose from 3.964 to 4.296 ns (``clock_gate_0_tap``), and the entry gate
still took 1.37 ns with its feeder 170 µm away. The long feeder wire is not the
cause, and the change was not kept.

Trial K14 moved every gate whose box centre lies inside a macro group (macros
less than 130 µm apart, which makes the LTF buffer array one group) to the
group's nearest side, 10 µm out. The result-table entry gates then stand at
the array's west side, and on the global routes their taps are reached at 1.16
to 1.39 ns instead of 1.9 to 2.7 ns. The lane gates moved too, away from the
first buffer of their own trunks, which then lay 400 µm away inside the array,
so the lane taps became the latest: 2.743 ns before balancing on the tree's
estimate, and up to 4.477 ns on the global routes. Only the gates of the tree
builder's taps should move.

Trial K15 moves only the gates that drive a tap for the tree builder, and
leaves each large gate beside its own trunk. On the placement of run p23:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree on p23's placement
     - c9
     - K15
   * - Latest tap mean before balancing, tree's estimate
     - 2.228 ns
     - 2.195 ns
   * - Tap means after balancing, tree's estimate
     - 2.164 to 2.292 ns
     - 2.130 to 2.256 ns
   * - Balancing buffers, hold buffers
     - 409, 2,036
     - 435, 1,791
   * - Setup after the tree stage
     - -0.34 ns
     - -0.23 ns
   * - Tap means on the first global routes, before their balancing
     - 2.406 to 3.964 ns, mean 2.613 ns
     - 2.428 to 3.090 ns, mean 2.568 ns
   * - Result-table entry taps on the first global routes, mean
     - 2.756 ns
     - 2.516 ns

The latest tap on K15's global routes is that of ``coarse.previous_gate`` (74
registers), whose own tree takes 1.56 ns below its tap, then the lane taps at
2.80 ns. The flow carries K15 from commit a82ce94 on.

Trial K16 ran the flow's global-route stage, with its balancing and repairs,
on K15's tree:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global-route stage
     - g9 (tree c9)
     - K16 (tree K15)
   * - Tap spread before balancing, balancing buffers
     - 1.558 ns, 1,411 added and 179 removed
     - 0.662 ns, 511 added and 86 removed
   * - Tap means after balancing
     - 3.507 to 3.737 ns
     - 2.841 to 2.995 ns
   * - Setup after repair (WNS, TNS)
     - -0.95 ns, -33.88 ns
     - -1.30 ns, -4.49 ns
   * - Hold after repair
     - -0.02 ns
     - +0.04 ns
   * - Pins over the slew, capacitance and fanout limits
     - 29, 12, 15
     - 1, 0, 13
   * - Overflow, antenna nets, utilization
     - 0, 0, 62%
     - 0, 0, 61%
   * - Wall time at eight threads
     - 4,403 s
     - 2,641 s

The worst path of K16 runs in the CORDIC's angle unit, from
``fit.angle_unit.shift_select_x[4]`` to ``x[15]``, with its launch clock 0.31
ns later than its capture clock and a ``nand4_1`` at 0.92 ns of slew::

   2.914    2.914   clock network delay (propagated)
   0.859    4.679 v _223705_/Y (sg13g2_nand4_1)
   10.826   data arrival time
   2.602   10.120   clock network delay (propagated)
   -1.297   slack (VIOLATED)

The angle unit's 144 registers hang below one gate whose registers spread over
the whole core, so launch and capture sit under different branches of one tree
builder's tree. The insertion delay on the global routes is still above the
2.7 ns limit, and no extraction of this tree exists yet.
