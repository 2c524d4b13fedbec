Twelfth full pass
=================

The trace of run f9 (*Eleventh full pass*, section Global route against sign-off)
found the largest differences between global route and sign-off on nets that
global route timed at 1.1 to 1.8 ns of slew and the repair stage then buffered.
Commit d9be521 repairs slew to half the kit's limit at placement, after the tree
and at global route, as the repair stage already did (trial L1). The twelfth pass
runs it.

Twelfth pass (runs p29, c16, g16, r12, e3 and f10)
--------------------------------------------------

The pass ran from a clean checkout of commit cbebf4c (RTL 066fa75) with an empty
``build/``, at the pinned thread counts: ``make grt`` first, while the eleventh
pass was routing, and then ``make signoff`` in the same checkout, which reused
the stages up to global route by their inputs' content. The stages up to global
route gave trial L1's figures, although L1 ran the tree and global route at four
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Time
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Eleventh pass
   * - Placement
     - p29
     - 314 s
     - +0.06
     - 0
     -
     - +0.11, 0 (p28)
   * - Tree
     - c16
     - 194 s
     - -0.16
     - -0.16
     - +0.07
     - -0.06, -0.09, +0.07 (c15)
   * - Global route, first routes
     - g16
     -
     - -1.65
     - -40.15
     - -0.13
     - -1.38, -45.71 (g15)
   * - Global route, after repair
     - g16
     - 1,022 s
     - -0.39
     - -0.68
     - +0.03
     - -0.58, -0.95, +0.07 (g15)
   * - Detailed route
     - r12
     - 1,852 s
     - -0.337
     - -0.588
     - +0.017
     - -0.695, -2.173, +0.007 (r11)
   * - Repair stage, round 1 (not kept)
     - e3
     - 1,755 s
     - -0.358
     - -0.441
     - +0.033
     - -0.332, -0.474, +0.039 (e2)

The detailed route and repair rows are the repair stage's own extraction at the
slow corner. With the slew bound at every stage, the detailed routes read
-0.337 ns against r11's -0.695 ns, and TNS fell from -2.173 to -0.588 ns. r12
left 0 markers and 103 antenna nets.

Round 1 of e3 buffered 6 clock sinks, changed 225 nets (641 in e2), routed to 0
markers and took the antenna nets from 116 to 14 and then 4. Its TNS improved,
but its WNS fell by 21 ps, and the stage's rule then dropped the round and wrote
round 0, that is r12's routes without fillers::

   eco: round 0 setup_slow -0.337 tns_slow -0.588 setup_fast 2.534 hold_slow 0.164 hold_fast 0.017 extract_time 78 antenna_nets 103
   eco: round 1 setup_slow -0.358 tns_slow -0.441 setup_fast 2.534 hold_slow 0.177 hold_fast 0.033 extract_time 98 markers 0 antenna_nets 4 antenna_passes {116 14} nets_changed 225 repair_time 65 route_time 526 antenna_time 961
   eco: round 1 not kept

Sign-off of run f10
-------------------

The pass took 93 minutes, of which the flow to the final database took 3,716 s
and the sign-off run 907 s::

   SIGNOFF FAIL ulsync (not signed off): 25 passed; failed: electrical; open: antenna, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

``electrical`` fails only because its pending row names nothing that fails.

.. list-table::
   :header-rows: 1

   * - Item
     - f9 (eleventh pass)
     - f10 (twelfth pass)
   * - Setup, ``func``, slow
     - -0.206 ns, 3 endpoints, -0.389 ns
     - -0.337 ns, 5 endpoints, -0.588 ns
   * - Hold, lowest
     - +0.039 ns
     - +0.017 ns (fast)
   * - Antenna nets
     - 0
     - 103, up to 432.47 on Metal3
   * - Clock pins over 150 ps at typical
     - 0
     - 6, up to 231.69 ps (``fit.angle_unit.y[7]``)
   * - Electrical
     - 1 pin (339.1 fF)
     - none
   * - Power
     - 63.986 mW
     - 64.049 mW
   * - Static IR drop, worst rail
     - 0.092%
     - 0.093%
   * - Clock insertion and skew, slow
     - 2.533 ns, 0.530 ns
     - 2.482 ns, 0.487 ns
   * - Clock insertion and skew, typical and fast
     - 1.634 and 0.315 ns, 1.128 and 0.189 ns
     - 1.603 and 0.294 ns, 1.133 and 0.204 ns
   * - Wire capacitance, Metal2 to TopMetal1
     - +0.6, +0.1, -1.1, +2.9, -0.7%
     - +0.5, -0.1, -3.2, -1.6, +3.4%
   * - Global route against sign-off
     - 1,417 ps worst, 940 ps 95th percentile, mean 287 ps
     - 769 ps worst, 439 ps 95th percentile, mean 175 ps
   * - 95th-percentile loss against margin
     - 408/450, 261/350, 114/200 ps
     - 443/450, 295/350, 184/200 ps

f10 is the detailed route's database without a repair round, so its antenna nets
and clock pins are those that the repair stage's round 1 would have repaired.
Every own check passes except ``stage_slack``, whose only miss is global route
against sign-off.

Global route against sign-off on run f10
----------------------------------------

Without a repair round between them, f10 shows the estimate's own error at
global route. ``flow/trace_paths.tcl`` and ``scripts/compare_paths.py`` split 41
endpoints as on f9 (the 25 largest differences among global route's 500 worst,
global route's ten worst and sign-off's ten worst). Over them the mean absolute
part is 224 ps in the launch clock, 350 ps in the data path and 173 ps in the
capture clock. Global route is pessimistic on 386 of its 500 worst endpoints,
and 171 of them differ by more than 200 ps, 47 in the fit lanes, 29 on the
ingress calibration registers ``cal_x0`` and ``cal_x1`` and 12 on the bridge's
read data.

.. list-table:: Largest differences, global route less sign-off (run f10, slow corner, ps)
   :header-rows: 1
   :widths: 36 10 10 10 10 24

   * - Endpoint
     - Slack
     - Launch
     - Data path
     - Capture
     - Loads on the path at global route and sign-off
   * - ``fit.combiner.imag_product[27]``/D
     - -768
     - +243
     - +715
     - +232
     - 163 and 122 fF at ``imag_low[9]``/Q; 38 and 23 fF at an ``xor2_1``
   * - ``coarse.shared_low[1][16]``/D
     - -752
     - +243
     - +526
     - +198
     - 46 and 22 fF at an ``xor2_1``
   * - ``ingress.cal_x1[21]``/D
     - -613
     - +269
     - +506
     - +186
     - 117 and 76 fF at a ``buf_2``
   * - ``ingress.cal_x0[10]``/D
     - -588
     - +256
     - +473
     - +193
     - 48 and 26 fF at a ``nand2_1``
   * - ``ingress.cal_x1[10]``/D
     - -550
     - +265
     - +448
     - +182
     - 240 and 151 fF at a ``buf_8``
   * - ``ingress.imag_cosine_low[0][14]``/D
     - -528
     - +272
     - +473
     - +247
     - 57 and 40 fF at ``product_imag[0][0]``/Q

Two parts make up the difference:

* The data path is 0.4 to 0.7 ns slower at global route, spread over its stages.
  On these paths, the nets whose stage delay differs most carry 30 to 110% more
  load in the global-route estimate than in the extraction, although every layer's estimate lies within 3.4% of the
  extraction in total (``make check-wire-cap`` on f10). Picked as global route's
  worst, these endpoints tend to be the ones whose nets global route overestimates,
  so a per-layer fit that is right on the sum does not hold on them. How much of
  each net's excess comes from the global routes' pin access on Metal2 or from
  detours that the detailed router does not take has not been measured.
* The clock reads 180 to 270 ps later at global route at both ends of a path,
  and on these paths the launch is 10 to 85 ps later than the capture on top of
  that, which global route counts as skew against the path.

The slew bound took the differences on weak drivers out. On f9 (after two repair
rounds) the worst difference was 1,417 ps and on f8 (no round kept, bound at 80%
of the limit) 789 ps. On f10 it is 769 ps, with the 95th percentile at 439 ps
against 472 ps on f8. The target of 200 ps stays missed.

Repair stage with buffering again (trial E10)
---------------------------------------------

Trial E10 ran the repair stage on r12's routes at four threads with two changes,
both now in the flow (commit 5d94c01):

* The setup repair buffers again. Every rebuffering cell in a run of three or more
  is then removed and sizing repairs those paths again, as at placement
  (``flow/rebuffer_chains.tcl``). Sizing alone cannot split the net of an
  ``o21ai_1``, the kit's only ``o21ai``.
* A scan register that the last extraction's electrical report names over the
  capacitance limit takes the scan map's larger size (``sdfrbpq_2``, 600 fF). The
  scan flip-flops are on the don't-use list, so that only the scan map places
  them, and the resizer may not size them.

Round 1 buffered 6 clock sinks, sized no register (r12 has no such net), repaired
slew with 37 buffers, and the setup repair inserted 10 buffers and sized 13
cells, with no rebuffering chain to remove. It changed 222 nets, routed to 0
markers, and two antenna passes took the antenna nets from 117 to 13 and then 2::

   eco: round 1 setup_slow -0.206 tns_slow -0.351 setup_fast 2.532 hold_slow 0.171 hold_fast 0.043 extract_time 92 markers 0 antenna_nets 2 antenna_passes {117 13} nets_changed 222 repair_time 71 route_time 936 antenna_time 1896

.. list-table:: Round 1 on r12's routes, own extraction at the slow corner
   :header-rows: 1

   * - Figure
     - Round 0 (r12)
     - e3, sizing only
     - E10
   * - Setup WNS, TNS
     - -0.337, -0.588 ns
     - -0.358, -0.441 ns
     - -0.206, -0.351 ns
   * - Hold, fast
     - +0.017 ns
     - +0.033 ns
     - +0.043 ns
   * - Antenna nets
     - 103
     - 4
     - 2

The worst path of E10's round 1 still ends on the angle unit's ``o21ai_1``, now
at 84 fF and 1.28 ns of slew, just over the half-limit bound, so the next round's
slew repair reaches it. The trial was stopped in its round 2, after that round's
repairs (44 buffers, 8 cells sized, no chain) and before its route, to free the
cores for the thirteenth pass. The register sizing has not been shown on a net
that needs it, since r12 has none.

The repair stage's rule also changed in commit 5d94c01: a round that routes
without markers and keeps hold is kept when it leaves fewer antenna nets for at
most 50 ps of setup WNS, since an antenna net fails sign-off whatever the
slack. Under that rule e3's round 1 would have been kept.

Thirteenth pass (runs p30, c17, g17, r13, e4 and f11)
-----------------------------------------------------

The thirteenth pass ran from a clean checkout of commit 5d94c01 (RTL 066fa75)
with an empty ``build/``, at the pinned thread counts: ``make route`` first,
while trial E10 was running, and then ``make signoff`` in the same checkout,
which reused the stages up to detailed route by their inputs' content. The
stages up to detailed route gave the twelfth pass's figures (placement +0.06 ns,
tree -0.16 ns, global route -0.39 ns, detailed route -0.337 ns with 103
antenna nets) in 3,070 s. The repair stage's round 1 gave E10's figures, and
round 2 was kept too::

   eco: round 1 setup_slow -0.206 tns_slow -0.351 setup_fast 2.532 hold_slow 0.171 hold_fast 0.043 extract_time 81 markers 0 antenna_nets 2 antenna_passes {117 13} nets_changed 222 repair_time 59 route_time 340 antenna_time 768
   eco: round 2 setup_slow -0.199 tns_slow -0.199 setup_fast 2.535 hold_slow 0.166 hold_fast 0.032 extract_time 89 markers 0 antenna_nets 0 antenna_passes {11 0} nets_changed 108 repair_time 64 route_time 365 antenna_time 353

The repair stage took 2,238 s. The pass took about 122 minutes in all, 3,070 s
to detailed route and 71 minutes from there through the sign-off run (982 s)::

   SIGNOFF FAIL ulsync (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``antenna`` and ``clocks`` fail only because their pending rows name nothing
that fails. The rows are removed.

.. list-table::
   :header-rows: 1

   * - Item
     - f9
     - f10
     - f11
   * - Setup, ``func``, slow
     - -0.206 ns, 3 endpoints
     - -0.337 ns, 5 endpoints
     - -0.199 ns, 1 endpoint
   * - Hold, lowest
     - +0.039 ns
     - +0.017 ns
     - +0.032 ns
   * - Antenna nets
     - 0
     - 103
     - 0
   * - Clock pins over 150 ps at typical
     - 0
     - 6
     - 0 (worst 131.9 ps)
   * - Electrical
     - 1 pin, 339.1 fF
     - none
     - 1 pin: ``fanout31008`` (``buf_1``) drives 325.8 fF at slow (limit 300 fF)
   * - Power
     - 63.986 mW
     - 64.049 mW
     - 64.029 mW
   * - Static IR drop, VDD and VSS
     - 0.092% worst rail
     - 0.082%, 0.093%
     - 0.083%, 0.093%
   * - Clock insertion and skew, slow
     - 2.533, 0.530 ns
     - 2.482, 0.487 ns
     - 2.488, 0.475 ns
   * - Wire capacitance, Metal2 to TopMetal1
     - +0.6, +0.1, -1.1, +2.9, -0.7%
     - +0.5, -0.1, -3.2, -1.6, +3.4%
     - -0.5, +0.9, -2.4, +0.5, +2.9%
   * - Global route against sign-off
     - 1,417, 940, 287 ps
     - 769, 439, 175 ps
     - 768, 455, 181 ps
   * - 95th-percentile loss against margin (placement, tree, global route)
     - 408/450, 261/350, 114/200 ps
     - 443/450, 295/350, 184/200 ps
     - 476/450, 278/350, 234/200 ps

The one failing endpoint is the angle unit's ``x[15]``, from ``exponent[0]``. Its
last stage is still the ``o21ai_1`` that drives 84 fF to the register in 1.13 ns
(1.29 ns of slew) on the round's own extraction. That is over half the slew
limit, yet round 2's slew repair, which found 32 slew violations, left it. Why
it was left has not been traced.
The new electrical miss is a ``buf_1`` that round 2's fanout repair inserted on
its Steiner estimate. The round's own extraction named it (330 fF), but there
was no later round to repair it. No scan register was over the limit, so the
register sizing did not act. The placement and global-route losses now exceed
their margins by 26 and 34 ps, although f10's were within them. The cause has
not been traced, and the margins were not changed. Every other own check passes.
The layout picture is ``thirteenth_pass.png``.
