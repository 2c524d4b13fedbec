Correlation of estimates with sign-off
======================================

ULSYNC repairs setup three times before it is routed: at placement, after the
clock tree and at global route. Each repair judges slack on estimated wire, so
the layer RC of the estimates is fitted to the OpenRCX extraction of this block,
and each stage repairs to a setup margin that should cover what it still loses
to sign-off. The requirements set three targets for these estimates:

* the wire capacitance estimated before routing is within 10% of extraction on
  each layer from Metal2 to TopMetal1,
* post-global-route slack on the 500 worst endpoints is within 200 ps of
  extracted sign-off,
* each stage's 95th-percentile slack loss to sign-off stays within that stage's
  setup margin.

The layer RC in use was fitted on run f3. It was measured on run f7, the run of
record of the ninth pass (RTL 066fa75, flow commit 1c965da), whose sign-off
reads setup -0.707 ns at the slow corner. All three targets are missed on f7.
TopMetal1's capacitance is 10.1% over its extraction, global-route slack differs
from sign-off by up to 658 ps, and every stage loses more slack than its margin.
Each miss stands in the sign-off pending list under ``wire_cap``,
``slack_correlation`` and ``stage_margins``.

Layer RC of the estimates
-------------------------

Every stage loads the same layer RC, which is generated from run f3's fit. The
global-route estimate (``estimate_parasitics -global_routing``) gives each
segment the values of its layer, listed below per micron of global route.
Placement and the tree estimate each net from its placement with a single wire
RC instead, and that wire RC is not fitted. Signal nets get the platform's wire
(2.07 Ω/µm, 0.173 fF/µm), and the tree stage gives its clock nets the trunk wire
(0.30 Ω/µm, 0.12 fF/µm). Metal1 keeps the platform's layer value.

.. list-table:: Layer RC in use, fitted on run f3 (nominal, before the corner scale)
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Layer
     - Extracted Ω/µm of route (f3)
     - Extracted fF/µm of route (f3)
     - Estimate Ω/µm of global route
     - Estimate fF/µm of global route
     - Resistance from
   * - Metal2
     - 0.442
     - 0.164
     - 0.2690
     - 0.0999
     - fit
   * - Metal3
     - 0.441
     - 0.185
     - 0.4430
     - 0.1859
     - fit
   * - Metal4
     - 0.429
     - 0.173
     - 0.4858
     - 0.1956
     - fit
   * - Metal5
     - 0.438
     - 0.172
     - 0.4398
     - 0.1731
     - fit
   * - TopMetal1
     - 0.011 (rules)
     - 0.137
     - 0.0103
     - 0.1284
     - rules

Every via (Via1 to TopVia1) is estimated at the fitted 20.04 Ω.

How the values were fitted
--------------------------

``make check-wire-cap`` reads the final database of a routed run, which keeps
the global-route guides beside the detailed routes. For every signal and clock
net it takes the global-route length on each layer, and the routed length on
each layer with the number of vias from the global router's wire-length report
on the detailed routes. From the run's nominal OpenRCX SPEF it reads each net's
total capacitance (ground and coupling together) and the sum of its resistors.
When that SPEF is older than the database, the check extracts the database
itself with the kit's rules.

The extraction gives no layer for either figure, so the split comes from two
least-squares fits without a constant term, solved from their normal equations.
The first fits every net's capacitance to its routed lengths on Metal1 to
TopMetal1. The second fits every net's resistance to the same lengths and its
via count. Metal1 is a term of both fits, so its wire is not charged to the
other layers, but its fitted value is not used. The check requires the fitted
layers to give the extracted totals within 2%, and it writes each layer's unit
values per routed micron with its global and routed lengths.

``flow/fit_layer_rc.py`` turns that fit into the layer RC. It multiplies each
unit value by the layer's routed length over its global length, so that the
global-route estimate gives each layer's extracted total on the fitted run.
On run f3, Metal2's global length was 1.64 times its routed length, because the
global routes carry pin access that the detailed router puts on Metal1. A layer
whose resistance fit is not above zero, or that carries under 2% of the routed
length on Metal2 to TopMetal1, takes the OpenRCX rules' resistance of its
narrowest wire, scaled the same way. The via resistance is used as fitted.

The values in use come from run f3's extraction (trial K2, *Fourth full pass*,
section Trials). There the fit gave 15,636 kΩ against 15,635 kΩ extracted, 0.43
to 0.44 Ω/µm on Metal2 to Metal5 and 20.0 Ω a via. TopMetal1's resistance fit
fell below zero on 0.8% of the wire, so that layer takes the rules' value.

To refit on a later run, you run ``make check-wire-cap`` on its final database
and then give the fit to the generator::

   python3 flow/fit_layer_rc.py build/checks/wire_cap/layer_fit.csv --run f7 \
       --rules $FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules --out flow/layer_rc.tcl

Every stage from placement on hashes the layer RC, so the next ``make`` runs
them again.

Corner scale
------------

Sign-off reads the nominal extraction with 12% more wire capacitance at the slow
corner and 12% less at the fast one, and leaves the resistance as extracted. The
estimates therefore carry the same scale: every layer capacitance, the signal
wire and the clock wire are multiplied by 1.12 at the slow corner and by 0.88 at
the fast one, while resistances are not scaled. Up to run f5 the estimates used
nominal capacitance, so every repair at the slow corner saw 12% less wire
capacitance than sign-off. The own checks follow the same rule.
``make check-wire-cap`` takes the slow scale off the estimate before it compares
it with the nominal extraction, and ``make check-slack`` reads the sign-off SPEF
with the slow scale on its capacitance unit.

Wire capacitance on run f7
--------------------------

The check computes each layer's estimate as its global-route length times its
estimated unit capacitance without the slow scale. Each layer's extraction is
its routed length times the unit capacitance that f7's own fit gives, that is
the fit's share of the nominal extraction. On f7 the fit holds and TopMetal1
misses::

   PASS: fitted layers give 928.7 pF against 923.7 pF extracted (limit 2%)
   PASS: fitted layers and vias give 15843.9 kohm against 15843.7 kohm extracted (limit 2%), 20.04 ohm a via
   FAIL: TopMetal1 estimate 4.76 pF, extracted 4.33 pF, error +10.1% (limit 10%)

.. list-table:: Layer capacitance, estimate against extraction (run f7)
   :header-rows: 1
   :widths: 14 13 13 12 12 12 12 12

   * - Layer
     - Global µm
     - Routed µm
     - Estimate fF/µm
     - Extracted fF/µm
     - Estimate pF
     - Extracted pF
     - Error
   * - Metal2
     - 2,698,679
     - 1,624,615
     - 0.0999
     - 0.1608
     - 269.67
     - 261.30
     - +3.2%
   * - Metal3
     - 2,279,076
     - 2,301,222
     - 0.1859
     - 0.1870
     - 423.61
     - 430.43
     - -1.6%
   * - Metal4
     - 642,333
     - 729,802
     - 0.1956
     - 0.1700
     - 125.67
     - 124.08
     - +1.3%
   * - Metal5
     - 664,474
     - 670,616
     - 0.1731
     - 0.1619
     - 115.01
     - 108.58
     - +5.9%
   * - TopMetal1
     - 37,094
     - 35,893
     - 0.1284
     - 0.1206
     - 4.76
     - 4.33
     - +10.1% (misses)
   * - All five
     - 6,321,656
     - 5,362,148
     -
     -
     - 938.72
     - 928.72
     - +1.1%

The fitted layer RC brought Metal2 and Metal4 inside the limit. The values
calibrated on run f1 had missed on Metal2 in f3 and on Metal4 in f5.

.. list-table:: Layer capacitance error before and after the fit of run f3
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - f3, values from run f1
     - f5, values from run f1
     - f7, values from run f3
   * - Metal2
     - -13.8%
     - -9.8%
     - +3.2%
   * - Metal3
     - +0.1%
     - -3.3%
     - -1.6%
   * - Metal4
     - -9.0%
     - -11.8%
     - +1.3%
   * - Metal5
     - +2.8%
     - +2.5%
     - +5.9%
   * - TopMetal1
     - -6.6%
     - +13.0%
     - +10.1%

TopMetal1 carries 0.67% of the routed wire on f7, and on so small a share its
fitted unit capacitance is weakly determined. It fell from 0.137 fF/µm on f3 to
0.121 fF/µm on f7, which alone would put the estimate 13.6% over. The layer's
routed length over its global length rose from about 0.94 to 0.97, which takes
back 3%. Run f6, the final stage of trial r7 with the same layer RC, read
+16.7% on TopMetal1. TopMetal1's resistance fit fell below zero on f7 as well
(-0.138 Ω/µm), which supports this reading, but the cause has not been measured
apart.

The same method applied to f7's fit would give 0.0968, 0.1889, 0.1932, 0.1634
and 0.1167 fF/µm per micron of global route on Metal2 to TopMetal1. These values
have not been generated into the flow. On f7 they would match by construction,
so only the run after a refit can show whether TopMetal1 holds.

Resistance is reported and not judged. On Metal2 to Metal5 the estimate lies
within 1.0% of the fit's share of the extracted resistance on f7 (Metal2 +0.8%,
Metal3 -0.3%, Metal4 -1.0%, Metal5 -0.4%), and f7's via fit (20.04 Ω) equals
f3's. TopMetal1's report line (+0.0%) compares nothing, since its extracted
share is below zero.

Global-route slack against sign-off on run f7
---------------------------------------------

``make check-slack`` times four databases of the run in sessions of their own,
at the slow corner in ``func`` mode with the flow's constraints. Each session
uses the parasitics that its stage saw. Placement uses the placement estimate,
the tree adds its clock wire RC to it, global route uses the global-route
estimate, and sign-off reads the final stage's nominal SPEF with the slow scale.
Each session writes the setup slack of every endpoint (36,156 on f7, 36,154 at
placement). The check takes each stage's 500 worst endpoints by that stage's
slack, and the loss at an endpoint is the stage's slack less its sign-off
slack. The correlation target is held to the largest absolute loss on global
route's 500 worst endpoints, and the 95th percentile is the 475th of the 500
sorted values. The sign-off session reads the same WNS as the sign-off run::

   signoff: worst setup slack -0.707 ns
   check_slack_correlation: global route slack -0.474 to 0.594 ns, loss to sign-off mean -122 ps, 95th percentile 176 ps, largest -658 ps at ingress.cal_x1[2]$_SDFF_PN1_/D
   FAIL: global route against sign-off: worst difference 658 ps (limit 200 ps), mean 179 ps, 95th percentile 440 ps

.. list-table:: Global route against sign-off, 500 worst endpoints at global route
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Absolute difference
     - f3
     - f5
     - f7
     - Limit
   * - Worst
     - 570 ps
     - 710 ps
     - 658 ps
     - 200 ps
   * - 95th percentile
     - 217 ps
     - 360 ps
     - 440 ps
     -
   * - Mean
     - not recorded
     - not recorded
     - 179 ps
     -

The checks of f3 and f5 timed sign-off on the nominal extraction, so their
figures are not strictly comparable with f7's. On f7 the signed mean is -122 ps,
so global route reads pessimistic on average. Sign-off is worse than global
route on 102 of the 500 endpoints, and 176 of the 500 differ by more than
200 ps. The ten largest differences are all pessimistic (537 to 658 ps). Seven
of them end on the ingress calibration registers ``ingress.cal_x0`` and
``ingress.cal_x1``, two on ``coarse.rounded_imag`` and one on
``fit.combiner.imag_low``. Their cause has not been traced.

The worst endpoints go the other way. Of the ten worst at global route, sign-off
is worse on eight, by up to 461 ps. The table is read from the endpoint lists
that ``make check-slack`` wrote on f7, with the difference given as global-route
slack less sign-off slack.

.. list-table:: Ten worst endpoints at global route (run f7, slow corner)
   :header-rows: 1
   :widths: 55 15 15 15

   * - Endpoint
     - Global route (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - ``fit.angle_unit.x[15]$_DFFE_PP_/D``
     - -0.474
     - -0.707
     - +233
   * - ``coarse.rounded_real[1][17]$_DFF_P_/D``
     - -0.405
     - -0.320
     - -85
   * - ``fit.angle_unit.x[16]$_DFFE_PP_/D``
     - -0.175
     - -0.325
     - +150
   * - ``fit.angle_unit.x[17]$_DFFE_PP_/D``
     - -0.129
     - -0.293
     - +164
   * - ``registers.core_rdata[6]$_DFFE_PP_/D``
     - -0.114
     - -0.575
     - +461
   * - ``fit.angle_unit.y[16]$_DFFE_PP_/D``
     - -0.098
     - -0.425
     - +326
   * - ``fit.angle_unit.x[13]$_DFFE_PP_/D``
     - -0.036
     - -0.318
     - +282
   * - ``ingress.offset_base[5]$_DFF_P_/D``
     - +0.003
     - -0.086
     - +88
   * - ``registers.result_bank_table[0].result_entry[14].entry_gate.gate_cell/GATE``
     - +0.008
     - +0.296
     - -288
   * - ``ingress.offset_base[0]$_DFF_P_/D``
     - +0.009
     - -0.021
     - +30

Five of the ten end in the angle unit. Its worst path at sign-off has two
``o21ai_1`` cells that drive 118 and 90 fF of routed wire (*Ninth full pass*,
section Sign-off of run f7), and the global-route repair timed them on their
global routes and left them unsized. On the 500 worst endpoints at
sign-off, global route reads 44 ps pessimistic on average, and its loss at the
95th percentile is 261 ps.

Stage margins
-------------

The specification sets each stage's setup margin to the 95th percentile of its
measured slack loss to sign-off on a full pass (*ULSYNC specification*, section
Timing budget). Its margins come from run f1, each loss rounded up to the next
50 ps. Placement lost 234 ps and the tree 128 ps, which gave 0.25 and 0.15 ns.
Global route read 364 ps pessimistic at the 95th percentile and got no margin.
The flow still repairs to these margins, and ``make check-slack`` reads each one
from its stage's ``repair_timing -setup_margin``::

   FAIL: placement: 95th percentile slack loss 449 ps (limit: setup margin 250 ps)
   FAIL: clock tree: 95th percentile slack loss 329 ps (limit: setup margin 150 ps)
   FAIL: global route: 95th percentile slack loss 176 ps (limit: setup margin 0 ps)

.. list-table:: 95th-percentile slack loss to sign-off, 500 worst endpoints of each stage
   :header-rows: 1
   :widths: 16 18 14 14 14 24

   * - Stage
     - Margin in the flow (from f1)
     - f3
     - f5
     - f7
     - Margin that f7 implies
   * - Placement
     - 0.25 ns
     - 597 ps
     - 562 ps
     - 449 ps
     - 0.45 ns
   * - Clock tree
     - 0.15 ns
     - 323 ps
     - 400 ps
     - 329 ps
     - 0.35 ns
   * - Global route
     - 0 ns
     - 169 ps
     - 320 ps
     - 176 ps
     - 0.20 ns

The margins that f7 implies (0.45, 0.35 and 0.20 ns) have not been applied in
the flow, and no later run shows them. The same rule gives 0.60, 0.35 and
0.20 ns from f3's drift and 0.60, 0.40 and 0.35 ns from f5's, and those were
never applied either. Until a full pass repairs to the new margins and measures
its own losses within them, the ``stage_margins`` target stays missed. Between
f3, f5 and f7 the flow changed, and each stage's loss moved by up to 150 ps from
one pass to the next. A larger margin also makes each repair add more cells,
which changes the drift again. The losses at placement and after the tree also
include the taps' balancing on the global routes, which follows both stages (in
run g13, 45 buffers added and 16 removed, then 4 added and 18 removed). A margin
covers a stage's systematic loss only. It does not narrow the spread that the
``slack_correlation`` target limits.

Run f8 with the refit and the new margins
-----------------------------------------

The tenth pass (run f8) ran with the layer RC refitted on f7 and the margins
that f7's drift implies (0.45, 0.35 and 0.20 ns). The wire capacitance target
is met on every layer, and the tree and global route lose less than their
margins. Placement misses its margin by 6 ps, and global-route slack still
differs from sign-off by up to 789 ps::

   PASS: TopMetal1 estimate 3.66 pF, extracted 3.67 pF, error -0.4% (limit 10%)
   FAIL: placement: 95th percentile slack loss 456 ps (limit: setup margin 450 ps)
   PASS: clock tree: 95th percentile slack loss 319 ps (limit: setup margin 350 ps)
   PASS: global route: 95th percentile slack loss 195 ps (limit: setup margin 200 ps)
   FAIL: global route against sign-off: worst difference 789 ps (limit 200 ps), mean 186 ps, 95th percentile 472 ps

.. list-table:: Estimate against extraction on run f8
   :header-rows: 1

   * - Figure
     - f7
     - f8
   * - Layer capacitance error, Metal2 to TopMetal1
     - +3.2, -1.6, +1.3, +5.9, +10.1%
     - +1.4, -0.4, -1.6, +0.6, -0.4%
   * - Global route against sign-off, worst and 95th percentile
     - 658 ps, 440 ps
     - 789 ps, 472 ps
   * - Loss at placement, tree and global route
     - 449, 329, 176 ps
     - 456, 319, 195 ps
   * - Margins
     - 0.25, 0.15, 0 ns
     - 0.45, 0.35, 0.20 ns

The largest difference at global route lies at
``fit.combiner.imag_product[27]``, where global route reads 789 ps worse than
sign-off. Its cause has not been traced. Placement and the tree still estimate
signal wire with the platform's 2.07 Ω/µm, about five times the fitted 0.44
Ω/µm of Metal2 to Metal5 on f7, and this has not been changed or measured
apart.

Runs f9 and f10: where global route and sign-off part
-----------------------------------------------------

Run f9 (*Eleventh full pass*) is the first whole run whose repair stage kept its
rounds. Its global route differs from sign-off by up to 1,417 ps, because the
repair stage buffered the nets that global route had timed at 1.1 to 1.8 ns of
slew. Run f10 (*Twelfth full pass*) repairs slew to half the limit from placement
on, and no repair round was kept, so it shows the estimate's own error. Both
were split into launch clock, data path and capture clock by
``flow/trace_paths.tcl`` and ``scripts/compare_paths.py``, and each pass's
record gives the tables::

   f9:  FAIL: global route against sign-off: worst difference 1417 ps (limit 200 ps), mean 287 ps, 95th percentile 940 ps
   f10: FAIL: global route against sign-off: worst difference 769 ps (limit 200 ps), mean 175 ps, 95th percentile 439 ps

.. list-table:: Correlation targets on the last four whole runs
   :header-rows: 1

   * - Figure
     - f7
     - f8
     - f9
     - f10
   * - Layer capacitance error, Metal2 to TopMetal1 (%)
     - +3.2, -1.6, +1.3, +5.9, +10.1
     - +1.4, -0.4, -1.6, +0.6, -0.4
     - +0.6, +0.1, -1.1, +2.9, -0.7
     - +0.5, -0.1, -3.2, -1.6, +3.4
   * - Global route against sign-off, worst, 95th percentile, mean (ps)
     - 658, 440, 179
     - 789, 472, 186
     - 1,417, 940, 287
     - 769, 439, 175
   * - Loss at placement, tree, global route (ps)
     - 449, 329, 176
     - 456, 319, 195
     - 408, 261, 114
     - 443, 295, 184
   * - Margins (ns)
     - 0.25, 0.15, 0
     - 0.45, 0.35, 0.20
     - 0.45, 0.35, 0.20
     - 0.45, 0.35, 0.20

Run f11 (*Twelfth full pass*, section Thirteenth pass), with two kept repair
rounds on f10's routes, reads -0.5, +0.9, -2.4, +0.5 and +2.9% on the layers,
768, 455 and 181 ps for global route against sign-off, and losses of 476, 278
and 234 ps, so placement and global route exceed their margins there.

On f10 the 41 traced endpoints lose on average 350 ps in the data path, 224 ps
in the launch clock and 173 ps in the capture clock. On the worst paths at
global route, the nets whose stage delay differs most carry 30 to 110% more
load in the estimate than in the extraction, although each layer's total is
within 3.4%, and the clock reads 180 to 270 ps later at global route, the launch
10 to 85 ps more than the capture. The stage margins hold on f9 and f10; global
route against sign-off does not. Four settings of the estimates have been run
through a whole pass: the layer capacitance calibrated on f1 (f3, f5), the
layer RC fitted on f3 with the slow-corner scale (f7), the refit on f7 (f8),
and the slew bound from placement on (f10). None brought it within 200 ps, and
the two parts above are not yet repaired.

Not measured
------------

* Every slack figure is at the slow corner in ``func`` mode for setup. The fast
  scale of 0.88 is not compared with extracted hold, and ``shift`` mode is not
  compared at all.
* The single wire RC of placement and the tree is not fitted, and no check
  compares it with extraction by layer.
* Resistance is reported, not judged. TopMetal1's resistance rests on the
  rules' value, which has not been checked against extraction on this block.
* Metal1 is not judged, since the target covers Metal2 to TopMetal1.
* The layer RC of a refit on f7 and the margins that f7 implies have not been
  generated, applied or run.
* The cause of the largest pessimistic differences (``ingress.cal_x0`` and
  ``ingress.cal_x1``) and of TopMetal1's shift in unit capacitance has not been
  traced.
