Second full pass
================

The second pass rebuilds the block from a clean checkout with ``make signoff``
(runs p10 to f2), after the flow changes that the first whole sign-off run on run
f1 called for. The RTL is unchanged (commit 04b6c82). Stages up to placement ran
at four threads, the back end at eight. The run was started with
``ROUTE_WNS_LIMIT=-3`` so that it would reach the GDS whatever the slack on the
global routes.

Changes from the first pass
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - Small memories mapped to flip-flops in the synthesis hook
     - The ``rtl`` check found 281 registers of the fit lanes' two-element
       arrays, the result buffer and the sine-table indices that Yosys had
       widened, trimmed or pushed through a ROM (placed database p7)
   * - Created clock-tree nets named apart from their buffers
     - Yosys refused the final netlist of run f1, and 678 clock nets had no
       parasitics
   * - Layer capacitance calibrated against extraction (``flow/layer_rc.tcl``)
     - Metal2 +96.5% and Metal5 -51.9% against OpenRCX on run f1; nets on Metal5
       were not repaired before routing
   * - A head buffer and one feeder per eight clock gates
     - Feeders with fanouts of 37 and 36 in run f1
   * - Hold between the clocks on the same edge in the flow's constraints, and a
       hold margin of 0.08 ns
     - ``shift`` hold misses of up to 0.91 ns, ``func`` hold misses of 0.02 ns
       (typical) and 0.07 ns (fast) in run f1
   * - Setup margins of 0.25 ns at placement and 0.15 ns after the tree
     - The 95th-percentile slack loss to sign-off on run f1
   * - Bank selects of the read data moved to the array's east mouth
     - Trial p9
   * - Antenna repair on the global routes
     - 209 antenna nets in run r2; repair after detailed routing reopened
       Metal4 over the SRAMs in run r1
   * - The kit's extra DRC rules left out, as in the release run
     - On run f1 three of their six parts ran for over two hours

The bank-select move and the outline derived from the synthesized area were in
the flow of this pass and have been taken out since (see Global route and
Outline below). Every later figure names its run.

Synthesis and placement (run p10)
---------------------------------

Synthesis took 174 s and gave 142,774 cells with 11,301 flip-flops, 48 fewer
than before, because the sine-table index registers now stay ahead of their
ROMs as the RTL has them. On a synthesized database of the same inputs (the same
142,774 cells) signoff's ``rtl`` check passes (11,366 of 11,500 registers proved, 134 undecided that rest on 64 random
runs with no difference) and ``equiv`` passes.

The floorplan still sized the core from the cell area, so the die came out at
2,729.16 x 1,364.58 µm (52.07%). Placement took 1,628 s and ended at
WNS -0.48 ns, TNS -3.77 ns, against -0.28 ns in run p8. The worst path is the
CORDIC's rotation step (``shift_select_y[0]`` to ``fit.angle_unit.y[19]``).
``flow/check_floorplan.tcl`` passed all 67 items.

Clock tree (run c2)
-------------------

The tree had 15 feeders for the 101 clock gates, a head buffer above the boxes
with more than eight gates, and 537 balancing buffers that brought the tap means
to 2.222 to 2.365 ns. With hold between the clocks checked on the same edge, the
worst hold before repair was -1.25 ns (TNS -421.7 ns, the fabric-to-core
crossings among them), and repair at both corners ended at +0.07 ns. Setup went
from -1.10 ns to -0.76 ns (TNS -12.8 ns), on the CORDIC's rotation step and on
the coarse estimator's step sum (``rounded_imag`` to ``update_step_imag``,
-0.754 ns). The stage took 363 s.

Global route (run g2)
---------------------

The router did not clear its overflow in 30 passes. After each round of 30 it
took the non-default rule off one trunk net (``clock_trunk_4_8``, ``4_13``,
``4_10``, ``4_12``, ``4_14``) and started again, and it ended with no overflow
after 175 passes and 7,273 s. On these routes, with the calibrated layer RC::

    worst slack max -6.59     (before repair)
    tns max -805.60
    worst slack min -0.53

``repair_design`` then found 205 slew and 185 capacitance violations and
inserted 320 buffers on 298 nets. The incremental route that follows looped in
the same way and took the rule off the H-tree's root net (``clock_trunk_0_0``).
It was still running when this record was written, so the stage's repaired
slack, antenna repair and the routing stages after it are not part of this pass.

A trial route of the tree database without any non-default rule and without
constraints (8 passes, 155 s) left 187 overflows, 144 on Metal5 and 38 on
Metal3, at most two tracks in any cell, all horizontal. They lie at the array's
east mouth (x from 2,200 to 2,500 µm, 124 of them) and in the column gap (x from
1,200 to 1,300 µm, 27), with the read capture nets among the sources, which is
where the moved bank selects send their inputs. A second trial with less reserve
on Metal3 (0.2) and above (0.05) still overflowed after 23 passes and was
stopped. Without the move, run g1 had cleared its overflow in 30 passes, so the
move is out of the flow again.

Antenna repair on the global routes (trial a1)
----------------------------------------------

The new step was tried on the tree database of run c1 with the whole global-route
stage at four threads. ``repair_antennas`` found 223 nets over the ratio, added
249 jumpers and 138 diodes in three rounds, and left none on the global routes.
The stage ended at WNS -1.15 ns and hold -0.04 ns and took 4,046 s. Run from a
saved global-route database in a new session instead, the same command stopped
on GRT-0183 (heap underflow in the maze router) with and without jumpers, so the
repair stays inside the global-route stage.

Outline
-------

The frozen outline is now fixed in ``flow/floorplan.tcl`` rather than derived
from the cell area. On the synthesized netlist of run p10 it gives 51.77%
starting utilization (``make check-utilization``, limit 51.5 to 52.5%).

Placement of the committed flow (run p11)
-----------------------------------------

The test command ran the committed flow (no bank-select move, frozen outline) on
a clean checkout of commit f50ac92 in 2,200 s, with every step passing.
Placement took 1,647 s at four threads and ended at WNS -0.45 ns, TNS -2.60 ns,
still short of the -0.376 ns target. The worst paths are the coarse estimator's
step sum (``update_step_imag[19]``, -0.453 ns) and the CORDIC's rotation step
(``fit.angle_unit.y[19]``, -0.354 ns). ``flow/check_floorplan.tcl`` passed all
67 items.

What did not run
----------------

The second pass did not reach detailed routing, the final views, the own checks
on a routed database, or a whole sign-off run. The flow as committed has been
run through placement only (run p11).
