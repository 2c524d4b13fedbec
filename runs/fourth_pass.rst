Fourth full pass
================

The fourth pass took the RTL after the freeze (commit cb96c56) through the back
end twice from clean checkouts. Run p18 and its stages used the third pass's
flow (commit 13977db, the limits copied from the lock on top of f79b4bc), to
give the changed RTL figures of its own. Runs p19 onward used the flow changed
for the causes below (flow commits a641e7c and cf59d7e). Stages up to placement
ran at four threads and the back end at eight, with both checkouts, the trials
and other work sharing the 15 cores, so the wall times are longer than a quiet
machine's.

Causes and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause (run f3 unless named)
     - Change
   * - The trunk branch below ``clock_trunk_2_2`` ran north across the SRAM
       columns, whose obstructions block Metal4, and the global router detoured
       it: 2,356 µm routed for 819 µm between its pins, 306 fF extracted against
       74 to 167 fF on like branches (trial K1). Five more branches were
       detoured the same way (1.3 to 2.9 times their pin span).
     - A branch that runs north and south across a macro moves sideways, with
       its buffer and both children, to the nearest line clear of every macro by
       10 µm within the parent's box (trial K3: the seven branches that cross a
       macro move, into the channel between the SRAM columns, east of them, or
       west of the reference store).
   * - Estimates used the platform's layer resistance, 2.54 and 1.54 Ω/µm on
       Metal2 and Metal3, against 0.44 Ω/µm extracted, and nominal capacitance,
       while sign-off's slow corner reads 12% more. Metal2's estimate was 13.8%
       under extraction.
     - Layer resistance and capacitance fitted to run f3's extraction, via
       resistance fitted too (trial K2, ``flow/fit_layer_rc.py``); every
       estimate carries sign-off's wire scale of its corner. The own checks
       read the extraction with the same scale.
   * - The mask and control pins of the SRAMs shared tie cells along the
       chains' order, and the longest tie net broke the antenna rule by a
       ratio of 788 at ``A_BM[24]``.
     - Every macro pin gets a tie cell of its own, just outside the macro's edge.
   * - 79 slew and 38 capacitance misses at sign-off, on nets repaired without
       margin at global route.
     - Slew and capacitance repair at global route with 20% margin.
   * - Tap balancing on the tree stage's single clock wire RC.
     - Balancing again on the global routes, first tried in run g5 (see below),
       is in the flow from commit cb1460a but not in any run of this pass.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Trial
     - What
     - Result
   * - K1
     - Global-route length of every trunk net of run g3 against its pin span
     - ``clock_trunk_2_2_net`` 2,356 µm for 819, ``2_3`` 1,308 for 829, ``4_8``
       1,002 for 352, ``4_12`` 917 for 361, ``4_14`` 1,020 for 488, ``4_3`` 651
       for 387; every other trunk net within 10% of its span
   * - K2
     - Layer fit on run f3's extraction (``make check-wire-cap``) with the
       resistance fit added, three forms
     - Length terms only: 9,048 kΩ fitted against 15,635 kΩ extracted. With a
       term per pin: 16,157 kΩ, with 1.09 Ω/µm on Metal2 and 0.41 Ω/µm on
       TopMetal1. With a term per routed via: 15,636 kΩ, 0.43 to 0.44 Ω/µm on
       Metal2 to Metal5 (the rules give 0.44 for their narrowest wire) and
       20.0 Ω a via, which the flow now uses. TopMetal1's fit fell below zero;
       it carries 0.8% of the wire and takes the rules' value.
   * - K3
     - Tree script up to the trunk on run p12's placement
     - Seven branches moved: boxes 2 2 and 4 8 and 4 10 to x 1,839 µm, 2 3 and
       4 12 and 4 14 to 2,496 µm, 4 3 to 403 µm
   * - K4
     - Large clock gates cloned into the leaf regions of their registers, tree
       stage on run p19's placement, and a review of the change by running both
       versions of the tree (row 18 of the design review)
     - Copies clocked at 1.33 to 1.37 ns, not the 2 ns hoped for; the lane
       enable fanned out to 16 copies, and the worst lane enable fell from
       +2.32 to +0.39 ns at the tree stage; latest tap 2.613 ns against 2.359,
       741 balancing buffers against 466. Not adopted.
   * - K5
     - Tap balancing on run g3's global routes with the new layer RC
     - Two rounds: spread 0.820 ns, 42 buffers added and 94 removed toward
       2.762 ns, then 238 added toward 2.949 ns, since a tap stripped of its
       buffers was still late. The target now counts the buffers a tap can
       lose. A repair after the balancing's odb edits stopped on EST-0104 (as in
       run g5), whether inside an incremental route or after it; estimating the
       parasitics from placement and then from the global routes again let it
       run.
   * - K7
     - The tree and global-route stages of flow commit cb1460a (taps balanced
       again on the global routes) on run p20's placement, at four threads
     - Tree stage WNS -0.46 ns (run c6: -0.91 ns). First global routes -6.49 ns
       (g6: -7.97 ns). The balancing on the global routes ran two rounds (spread
       1.022 ns, 726 buffers added and 5 removed, then 2 added and 93 removed)
       and the setup repair after it ran without EST-0104. The tap means then lie
       at 3.321 to 3.535 ns on the global routes, above the 2.7 ns insertion
       limit, where the latest tap sets the target. After repair: WNS -1.24 ns,
       TNS -27.81 ns, hold -0.03 ns, no overflow and no antenna net on the
       global routes, inside the bar of -1.5 ns; 3,774 s at four threads.
   * - K6 (run p20)
     - The coarse estimator's 28-bit accumulation as two prefix adders, placed
       with the flow of commit 4f51712
     - Placed WNS +0.26 ns and TNS 0 against -0.65 ns and -84.74 ns (run p19);
       148,140 cells and 52.17% starting utilization; bench 14 of 14 at 2,537
       cycles, coverage and mutants pass with the same three survivors. In the
       RTL from commit 8ea2b50, not yet routed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Stage (RTL cb96c56)
     - Third pass's flow (13977db)
     - Changed flow (a641e7c, cf59d7e)
   * - Placement
     - p18: WNS +0.23 ns, TNS 0 (nominal estimates); 1,635 s
     - p19: WNS -0.65 ns, TNS -84.74 ns (slow corner's scale, fitted RC), on
       the coarse estimator's accumulation; 3,694 s at a load near 18
   * - Clock tree
     - c5: WNS -0.03 ns, hold +0.07 ns; tap means 2.192 to 2.332 ns, 534
       balancing buffers; 765 s
     - c6: WNS -0.91 ns, hold +0.07 ns; seven branches moved; tap means 2.222 to
       2.359 ns, 466 balancing buffers; 500 s
   * - Global route, first routes
     - g4: WNS -3.96 ns, TNS -170.3 ns
     - g5 and g6: WNS -7.97 ns, TNS -618.5 ns
   * - Global route, after repair
     - g4: WNS -0.86 ns, TNS -13.11 ns, hold -0.02 ns, no overflow, no antenna
       net; 3,060 s
     - g6: WNS -1.82 ns, TNS -87.73 ns, hold -0.05 ns; stopped at the bar of
       -1.5 ns
   * - Trunk branches on the global routes
     - g4: ``clock_trunk_2_2_net`` 1,278 µm for 808, ``2_3`` 1,232 for 808
     - g6: ``2_2`` 715 µm for 685, ``2_3`` 702 for 659; the moved level-4
       branches 1.3 to 1.5 times their span, since the tree builder moves each
       tap back among its registers
   * - Tap means on the global routes (no balancing there)
     - not measured
     - g6: 2.528 to 3.274 ns
   * - Detailed route
     - r4: 0 violations, 98 antenna violations left; 7,404 s at a load near 20
     - not run
   * - Final views and sign-off
     - f5: see below
     - not run


Run g5
------

The first global-route run with the new flow stopped on the first repair after
the taps were balanced on the global routes::

   grt: tap means spread over 0.750 ns, target 3.143 ns, 595 balancing buffers added, 1 removed
   grt: tap means spread over 0.339 ns, target 3.121 ns, 0 balancing buffers added, 106 removed
   grt: tap means 2.990 to 3.185 ns on the global routes
   [ERROR EST-0104] inconsistent parasitics state

The balancing's odb edits inside an incremental route left the estimator
inconsistent. Moving the repair into an incremental route, or the balancing
after the repair, stopped the same way (trial K5), so run g6 ran without the
balancing and trial K5 later found the fresh estimate that lets the repair run.
Before repair, the first global route read WNS -7.97 ns and TNS -618.5 ns
(run g4 with the third pass's flow: -3.96 ns and -170.3 ns).

Run f5
------

The final stage took 188 s and its own timing read WNS -1.07 ns and TNS
-29.38 ns at the slow corner on the nominal extraction. The whole sign-off run
(``signoff run signoff/ulsync.toml -j 8 --record``, started by hand beside the
own checks once the final stage had ended) gave:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result on run f5
   * - slack
     - ``func`` setup -1.609 ns at the slow corner, 366 of 23,250 endpoints,
       106.5 ns in all, worst ``fit.angle_unit.exponent[1]`` to
       ``fit.angle_unit.y[13]`` (run f3: -1.518 ns, 720 endpoints); hold met in
       both modes at every corner (run f3: -0.044 ns)
   * - electrical
     - 46 slew pins at the slow corner, up to 3.281 ns; 40 capacitance pins, up
       to 692.3 fF; 17 at typical, 1 at fast (run f3: 79 and 38)
   * - antenna
     - 98 nets, worst ratio 258.56 on Metal4 (run f3: 84 nets, worst 788 at an
       SRAM's tie net)
   * - clocks
     - six register clock pins over 150 ps at the typical corner, up to 229.45 ps
   * - rtl
     - fails: 2,616 RTL registers without a partner in the final netlist, 2,268
       of them the result-table entries that RTL cb96c56 selects per entry; 547
       next states differ downstream of them and 17 are undecided. ``equiv``
       (synthesized against final netlist) and gate-level simulation pass, so the
       netlist is not suspected, but the cause is not traced.
   * - passed
     - lock, design, size, structure, bench, crossings, placement, equiv,
       coverage, grid, parasitics, corners, macros, gatesim, exceptions,
       constrained, sdc, power (72.8 mW), routing, mutants, ir, lvs, drc and goals
       (die area within the frozen outline); hold slack +0.007 ns. The run took
       about 33 minutes on 8 cores and ended SIGNOFF FAIL, on ``rtl``, which the
       pending list did not hold at that checkout; it now does.

Own checks (``scripts/signoff.sh``'s list, run by hand from the same checkout):
floorplan, utilization, cell roles, scan shift and four-state pass. The clock
report reads a slow insertion delay of 2.822 ns and skew of 0.627 ns (limits 2.7
and 0.6); typical 1.964 and 0.506 ns and fast 1.465 and 0.429 ns pass. Wire
capacitance with the third pass's layer RC: Metal4 -11.8% and TopMetal1 +13.0%
miss, Metal2 -9.8%, Metal3 -3.3% and Metal5 +2.5% pass. Global route against
sign-off: 710 ps at worst and 360 ps at the 95th percentile (limit 200 ps);
95th-percentile loss 562 ps at placement, 400 ps after the tree and 320 ps at
global route, against margins of 0.25, 0.15 and 0 ns. These two checks of the
third pass's flow time sign-off on the nominal extraction; the current ones read
it with the slow corner's scale.

Run g6
------

The worst path at global route, after repair::

   fit.angle_unit.y[14] -> fit.angle_unit.y[8]    slack -1.822 ns
     launch clock 2.964 ns, capture clock 2.625 ns
     _253853_/Y (sg13g2_o21ai_1)   133 fF   slew 1.984 ns   delay 1.594 ns

One weak gate drives a long net that neither repair took, and 0.34 ns of skew
between the taps is left from the tree stage, where the taps were balanced on
one wire RC; the global routes spread the tap means over 0.75 ns. Balancing on
the global routes, now possible with the fresh estimate of trial K5, and the
RTL change of run p20 come before the next full pass.

What was not run
----------------

The changed flow was not routed, so the fitted layer RC, the corner scale in the
own checks, the tie cell at each macro pin and the slew repair margin have no
extracted figures yet. The hand-off views of f5 were built and checked
afterwards (run v2, ``runs/views.rst``). The repair stage on the extracted
routes stayed out of the chain.

