Third full pass
===============

The third pass rebuilt the block from a clean checkout (empty ``build/``) to
the GDS and ran the own checks and the whole sign-off run on it (runs p12 to
f3). The RTL is the frozen one (commit 04b6c82). Every stage ran with the
content of flow commit 45bdbd3: the checkout ran ``make cts`` and then
``make signoff``, and each of the three flow commits made during the pass
changed a stage that had not yet started there, except the last, after which the
first attempt at the global-route stage was stopped and the stage rerun. Stages
up to placement ran at four threads, the back end at eight and the sign-off run
on eight cores.
``make signoff`` was started with ``ROUTE_WNS_LIMIT=-4`` and
``ROUTE_OVERFLOW_LIMIT=20``, so that the global-route stage would hand on its
database whatever its slack and a handful of overflows.

Changes from the second pass
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - Bank selects of the read data left where global placement puts them
     - Run g2 needed 175 router passes with them moved to the array's east mouth
   * - Frozen outline fixed in the floorplan script
     - The derived die of run p10 had drifted from the frozen one
   * - A tree buffer over eight loads split into twins
     - Fanout 16 below a lane tap in the tree of run c3
   * - Routing reserves of 0.3 (Metal2), 0.15 (Metal3) and 0.05 above
     - Trials T1 and T2 on the tree of run c3
   * - Setup repair at global route may buffer
     - Trial R2 on the tree of run c3

Global-route trials on the tree of run c3
-----------------------------------------

Run c3 is the tree of run p11's placement, built by the committed flow in a
separate checkout (417 s at six threads). It ended at WNS -0.74 ns and hold
+0.08 ns, with one tree buffer driving 16 clusters
(``clknet_0_clock_gate_58_tap_10_net``), which the tree script now splits.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Trial
     - Settings
     - Result
   * - T1
     - reserves 0.5, 0.3, 0.1 (the second pass's)
     - 29 passes without clearing the overflow, then the router took the
       non-default rule off ``clock_trunk_4_14`` and began another 30; stopped
       after about 30 minutes of routing
   * - T2
     - reserves 0.3, 0.15, 0.05
     - no overflow after 13 passes, 3 min 54 s; Metal2 40.6%, Metal3 36.7%,
       Metal4 12.4%, Metal5 11.0%, TopMetal1 2.0% used
   * - R2
     - T2's reserves, no pin access, setup repair with buffering
     - 5 overflows after 30 passes; WNS -4.15 ns on the routes, -3.30 ns after
       slew repair, -0.89 ns after setup repair (306 buffers, 280 s)

Before repair, the worst paths on the global routes were the enables of the
lane clock gates (``walk_segment`` to ``lane_gate.gate_cell/GATE``, -3.67 ns in
T2). The tree script places each lane gate at the centre of its box, far from
the scheduler logic that computes its enable, and the gate's clock pin sees the
clock 0.41 ns after the source against 2.81 ns at the launching register. The
last ``nand4_1`` of one enable drives 0.149 pF of wire on the global routes,
against 0.062 pF estimated from placement. The route is about twice the
estimated length, which suggests a detour around the macro rows (the route
itself was not inspected). Sizing cannot split such a wire, so the stage's setup
repair now buffers.

Synthesis, placement and tree (runs p12 and c4)
-----------------------------------------------

Synthesis took 179 s. Placement took 1,675 s at four threads and repeated run
p11 exactly (WNS -0.45 ns, TNS -2.60 ns). The tree stage (run c4, 321 s) placed
the trunk with 32 taps for 3,632 sinks, 15 feeders for the 101 clock gates, and
split the one buffer over the fanout limit. 525 balancing buffers brought the
tap means from 1.368 to 2.283 ns up to 2.220 to 2.363 ns. Setup went from
-0.99 ns to -0.74 ns (TNS -10.21 ns) and hold from -1.27 ns to +0.08 ns, with
no slew, capacitance or fanout violation left.

Global route (run g3)
---------------------

The first attempt of the stage, with setup repair by sizing only, reached the
same routes and was stopped once trial R2 had shown that buffering is needed.
The second attempt took 2,351 s. Pin access and the router's 30 passes took
1,116 s and left 7 overflows, one track each, in the column
gap (x from 1,267 to 1,274 µm, y from 828 to 943 µm), which the incremental
routes after repair cleared. On the routes::

    worst slack max -3.61     (before repair)
    tns max -317.89
    worst slack min -0.31

Slew repair inserted 134 buffers on 127 nets. Setup repair with buffering took
the worst path from -3.525 ns (a lane gate's enable) to -0.875 ns (the CORDIC's
``y[19]``) with 274 buffers and 209 resized cells, and hold repair inserted 977
delay cells (-0.314 ns to +0.080 ns). Antenna repair added 372 jumpers and 178
diodes in three rounds and left no net over the ratio. The stage ended at::

    worst slack max -0.89
    tns max -35.41
    worst slack min -0.11
    tns min -5.46

The stage's own bars (-1.5 ns and no overflow) would have passed this result
too. The diodes count as loads, and 11 nets ended over the fanout limit of 8, the
worst with 13 diodes at fanout 21 (``net22734``). Two lane gate enables end
0.03 ns over the slew limit, and two SRAM ``A_BM`` pins 0.01 ns.

Detailed route (run r3)
-----------------------

The router converged to no violation in 5,265 s at eight threads: 42,473
markers after the first pass, 17,542, 15,731, 648, 7, 2, 2 and none. Metal2
held most of them (9,018 shorts and 6,349 spacing markers after the second
pass), which is the price of the smaller global-route reserve there. Wire length
was 5.18 m with 667,297 vias. ``check_antennas`` found 84 nets over the ratio on
the detailed routes, which stand in the pending list.

Final views (run f3)
--------------------

``make final`` filled the rows, wrote the database, DEF, netlist and GDS
(125 MB) and the extracted timing report in 238 s. No net shares a cell's name
now. On the extracted final database the stage reported WNS -1.16 ns,
TNS -49.25 ns and hold -0.07 ns (both corners loaded in one session).

.. image:: third_pass.png

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figures
   * - ``make check-floorplan``
     - pass
     - every item
   * - ``make check-utilization``
     - pass
     - 51.77% on the frozen outline
   * - ``make clock-report``
     - fail
     - slow insertion 2.924 ns (limit 2.7), skew 0.715 ns (limit 0.6); typical
       2.049 and 0.578 ns, fast 1.539 and 0.485 ns pass
   * - ``make check-roles``
     - pass
     - every cell from its role list
   * - ``scripts/scan_shift.py``
     - pass
     - 8 chains of 1,412 to 1,413 registers, 11,301 of 11,301 on a chain,
       512 bits checked on each (181 s)
   * - ``scripts/xprop_check.py``
     - pass
     - no control output unknown after reset
   * - ``make check-wire-cap``
     - fail
     - Metal2 -13.8%; Metal3 +0.1%, Metal4 -9.0%, Metal5 +2.8%,
       TopMetal1 -6.6% (limit 10%); all layers 914.0 pF estimated against
       907.4 pF extracted
   * - ``make check-slack``
     - fail
     - global route against sign-off 570 ps worst, 217 ps at the 95th
       percentile (limit 200 ps); 95th-percentile loss 597 ps at placement,
       323 ps after the tree, 169 ps at global route, against margins of
       0.25, 0.15 and 0 ns

The layer capacitance fitted to run f1 now holds on every layer but Metal2, where
the estimate is 13.8% low. The tree's insertion delay and skew miss at the slow
corner on the extracted routes, while they passed on the tree's own estimate in
run c1. The tree script estimates every clock wire as a trunk wire on the upper
metals (``set_wire_rc -clock -resistance 3.0e-4``), while the layer values of
Metal2 and Metal3 are 2.5e-3 and 1.5e-3, five to eight times that. This is the likely cause, since the tap balancing works on
that estimate; it has not been measured apart.

Whole sign-off run
------------------

``signoff run signoff/ulsync.toml -j 8 --record`` took 2,349 s and ended in
``SIGNOFF FAIL``. Every check ran on the routed block in both modes at the slow,
typical and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Checks
     - Result
     - Figures
   * - lock, design, size, bench, coverage, mutants, placement, corners, grid,
       exceptions, constrained, sdc, macros, routing, lvs, goals
     - pass
     - LVS compared 466,396 instances, 88,081 nets and 239 ports with no fault;
       no router violation, open or short
   * - gatesim, rtl, equiv, crossings, power, ir, parasitics, drc
     - pass, but failed on their pending rows
     - gate-level simulation of the synthesized and final netlists passes all 10
       tests from four starts; ``rtl`` 11,365 of 11,500 registers proved, 135
       compare points on 20,000 random cycles; ``equiv`` proves every register;
       81 crossings match their schemes; 72.26 mW at typical on ``test=workload``;
       static drop 0.080% (VSS) and 0.062% (VDD) against 3%; the kit's main DRC
       rules leave no marker; every net has parasitics
   * - structure
     - open
     - ``res_data[53]`` is constant, now listed under ``[[allow]]``
   * - slack
     - open
     - ``func`` setup -1.518 ns at the slow corner (720 endpoints, coarse step
       sum); ``func`` hold -0.031 ns (slow), -0.021 ns (typical), -0.044 ns
       (fast, 43 endpoints); ``shift`` hold -0.005 ns (typical) and -0.044 ns
       (fast, 38 endpoints)
   * - electrical
     - open
     - 79 pins over the slew limit at the slow corner (3.33 ns against 2.507),
       38 over the capacitance limit (402.8 fF against 300), none over the
       fanout limit
   * - antenna
     - open
     - 84 nets, up to 788 on an SRAM's ``A_BM[24]``
   * - clocks
     - fail
     - one clock pin at 220 ps of slew at typical against 150 ps
       (``fit.lanes[0].lane.transport[179]``)
   * - record
     - fail on its pending row
     - 14 figures written to ``runs/signoff.csv``

The rows of checks that pass now are out of the pending list, and the clock
slew and the own clock report are in it. ``signoff run --only structure`` with
the new ``[[allow]]`` entry passes all 7 items.

The worst setup path launches from ``coarse.rounded_imag[0][1]`` below tap 19 at
2.79 ns and is captured below tap 9 at 2.28 ns, so 0.51 ns of the 1.52 ns is
skew between two taps that the tree stage had balanced to 0.14 ns on its own
estimate. An ``xnor2_1`` that drives 99.5 fF adds 1.04 ns. The hold misses are
SRAM data inputs and fit-lane scan inputs fed from the LTF buffers' data pins,
by 44 ps at most.

Trials not taken into the flow
------------------------------

Trial D1 reran the global-route stage on run c4's tree (six threads) with a
slew, capacitance and fanout repair and an incremental route after antenna
repair, because the diodes had left 11 nets over the fanout limit at the end of
run g3. The repair split the 11 nets, but it left 7 nets over the antenna ratio
and two buffers over the capacitance limit, and worst setup read -1.17 ns
against -0.89 ns. Sign-off counts a diode as capacitance and not as fanout and
found no fanout miss on run f3, so the step is not in the flow.

A trial with the RTL change to the CORDIC and the coarse step sum (two
one-micro-rotation stages, and a stored step sum) reached +0.27 ns at placement
and -0.66 ns after the tree, but -0.97 ns after repair at global route, where
the worst paths moved to the lanes' shared product and the register read mux.
It is not in the RTL.

Time
----

The stages to the GDS took 10,086 s (2 h 48 min): synthesis 179 s, floorplan
20 s, grid 13 s, placement 1,675 s, tree 321 s, global route 2,351 s, detailed
route 5,289 s, final views 238 s. The own checks took 489 s and the sign-off run
2,349 s, so a clean ``make signoff`` of this flow takes about 3 h 35 min on these
settings. The ``make signoff`` invocation itself, which began at the global-route
stage, took 178 min.

What is still open
------------------

Setup (-1.518 ns), small hold misses, 79 slew and 38 capacitance misses, 84
antenna nets, one clock pin's slew, the tree's slow-corner insertion and skew,
and the estimate checks are listed in ``signoff/pending``. The causes seen in
this pass are the leaf-wire estimate of the tree stage, the long unbuffered nets
that the repairs leave at global route, and the antenna repair on global routes
that the detailed routes do not keep.
