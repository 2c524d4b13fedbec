Ninth full pass
===============

The ninth pass is ``make signoff`` from a clean checkout of commit 1c965da, with
the committed settings and an empty ``build/``, on the machine of the eighth
pass. Against the eighth pass it carries one change: the global route reserves
0.35 of TopMetal1, whose tracks lie closer than a wire and its spacing (trial
T10 in ``eighth_pass.rst``). Every stage up to the tree repeated the eighth
pass's figures exactly. It is the run of record from here on.

.. image:: ninth_pass.png
   :alt: Routed layout of run f7 (GDS, drawn by flow/final_image.py)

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
     - 151 s
   * - p26, placement
     - WNS +0.12 ns, TNS 0 (p25: the same)
     - 373 s global placement, 495 s repair
   * - c13, clock tree
     - WNS 0.00 ns, TNS 0, hold +0.08 ns (c12: the same)
     - 331 s
   * - g13, global route
     - First routes: WNS -1.73 ns, TNS -32.95 ns, hold -0.15 ns. Taps
       balanced on the global routes (spread 0.402 ns, 45 buffers added and
       16 removed, then 4 added and 18 removed) to means of 2.456 to 2.610 ns.
       Setup repair -1.051 to -0.410 ns (49 buffers, 40 cells resized); hold
       repair on 1,229 endpoints. After repair: WNS -0.47 ns, TNS -1.43 ns,
       hold +0.04 ns, no overflow, no antenna net; 6 buffers over the fanout
       limit of 8, with diodes among their loads
     - 1,654 s
   * - r9, detailed route
     - Markers after passes 0 to 8: 43,728, 18,728, 17,278, 544, 64, 16, 14,
       14, 0 (r8: 1,026 after pass 5 and 687 after pass 9); 89 antenna nets
     - 3,867 s at twelve threads
   * - f7, final
     - WNS -0.32 ns, TNS -0.49 ns, hold +0.02 ns on the nominal extraction
     - 190 s
   * - Views and own checks
     - Every own check passes except the layer capacitance of TopMetal1 and
       the stage slack figures (below)
     - 1,785 s
   * - Sign-off
     - 25 checks pass; ``antenna``, ``slack`` and ``clocks`` open;
       ``electrical`` fails only on its stale pending row (below)
     - 1,600 s at eight cores

The whole ``make signoff`` took 175 minutes. The reserve on TopMetal1 did what
it was meant to do: g13 keeps 16,150 µm of TopMetal1 guides inside the SRAMs
(on 132 nets, after the repairs' incremental routes) against 36,722 µm in g12,
and detailed routing reached no marker after nine passes, in two thirds of
r7's time.

Sign-off of run f7
------------------

``signoff run signoff/ulsync.toml -j 8 --record`` ends in ``SIGNOFF FAIL``. The
recorded figures are in ``signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Run f7
     - Run f5
   * - ``slack``
     - setup -0.707 ns at slow, 23 of 23,227 endpoints, 4.206 ns in all; hold
       +0.029 ns
     - -1.609 ns, 366 endpoints, 106.5 ns
   * - ``antenna``
     - 89 nets, up to 339.00 on Metal3
     - 98 nets
   * - ``clocks``
     - 6 register clock pins over 150 ps at typical, up to 241.14 ps
     - 6 pins, up to 229.45 ps
   * - ``electrical``
     - no pin over a limit; fails only because ``signoff/pending`` still held
       its row, now removed
     - 46 slew and 40 capacitance pins
   * - ``power``
     - 64.357 mW
     - 72.78 mW

Every other check passes, ``rtl``, ``equiv``, ``gatesim``, ``lvs``, ``drc``,
``ir`` and ``routing`` among them.

The worst path runs from ``fit.angle_unit.exponent[0]`` to
``fit.angle_unit.x[15]`` in the angle unit. Two ``o21ai_1`` cells drive long
wires on it::

     1  117.6692    1.7663    1.4059    5.6076 ^ _234349_/Y (sg13g2_o21ai_1)
     1   90.4631    1.3736    1.2087    9.8887 ^ _234568_/Y (sg13g2_o21ai_1)

and the capture register hangs at the end of a leaf net of 266 fF
(``clkbuf_5_22_0_clock_gate_60_tap_net``), whose clock pin is also the worst of
the ``clocks`` check at typical (241.14 ps). The register lies far from both
its logic and its clock cluster. The global-route repair timed both nets on
their global routes and did not resize the gates. Sizing on the extracted
routes would close most of the 0.707 ns, which is the task of the repair
stage.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Run f7
     - Limit
   * - Clock insertion and skew (``make clock-report``)
     - slow 2.441 ns and 0.427 ns, typical 1.590 and 0.271 ns, fast 1.114 and
       0.180 ns
     - 2.7 ns, 0.6 ns: pass
   * - Layer capacitance (``make check-wire-cap``)
     - Metal2 +3.2%, Metal3 -1.6%, Metal4 +1.3%, Metal5 +5.9%, TopMetal1
       +10.1% (4.76 against 4.33 pF); resistance 15,844 against 15,844 kΩ
     - 10%: TopMetal1 misses
   * - Global route against sign-off (``make check-slack``)
     - worst 658 ps, 95th percentile 440 ps, mean 179 ps
     - 200 ps: miss
   * - Stage losses, 95th percentile
     - placement 449 ps, tree 329 ps, global route 176 ps
     - margins 250, 150 and 0 ps: miss
   * - Floorplan, utilization, roles, scan shift, four-state, lane clock
       gating, views against own timing
     - pass
     -

The clock tree is within the specification on the extracted routes at every
corner for the first time (f5: 2.822 ns and 0.627 ns at slow). The fitted layer
RC of run f3 holds within 6% on Metal2 to Metal5. TopMetal1 now carries only
4.3 pF of the block's 924 pF, and its estimate is 0.1% outside the limit.

Antenna repair after detailed routing (trial A1)
------------------------------------------------

The route stage repairs no antenna, so the 89 nets that the detailed routes
break go to sign-off. Trial A1 read r9's database, ran one round of
``repair_antennas`` and routed the block again from its routes at four threads:
2,084, 637, 568, 34 and 0 markers after passes 0 to 4, in 1,860 s, with 5
antenna nets left. That routing rewired all 91,607 nets, 4,494 of them clock
nets, and ``design_is_routed`` still returned true. The extraction of its
database, however, stopped on a syntax error (STA-1670): ``clk_core`` had an
empty connection section, because its new wire no longer reached the port pin
(Metal3, on the west edge at y = 58.3 µm) or the root buffer's input. This is
the fault that cut ``clk_core`` in run f4's repair stage. An antenna round in
the route stage was committed and taken back at once for that reason, and the
route stage says so. Any routing on a routed database has to be followed by a
check that each net's wire reaches every one of its pins, which
``design_is_routed`` does not do.

Not checked
-----------

The repair stage was not run on r9's database in this pass. Trial A1's timing
was not measured, since its extraction failed.

Opens after routing a routed database (trials A2 and E6)
--------------------------------------------------------

The repair stage now works in rounds and checks each round's extraction for
opens: every net's extracted pins must equal its pins in the database and share
one resistor graph (``flow/extract.tcl``). The check passes r7's routes (94,085
nets) and fails on a copy with ``clk_core``'s Metal3 segment from the port to
its via stack removed, and on a copy with one sink's Via1 removed. On trial A1's
database it finds 39 open nets: ``clk_core`` and 38 clock trunk and feed nets
whose resistor graph is in parts, all of them nets with the tree's non-default
rule. Trial E6 (the rebuilt stage on r7's routes, four threads) repaired to
-1.48 ns on mixed estimates, routed round 1 to 0 markers and 0 antenna nets, and
then stopped on 36 such opens, so it wrote no database. ``repair_antennas``
warned there that it had taken the non-default rule off ``clock_feed_0_0_0_net``
(GRT-0273).

Trial A2 repeated A1 with ``clk_core``'s non-default rule removed and its wire
destroyed first. The router then left ``clk_core`` unrouted
(``design_is_routed`` false), so the rule alone is not shown to be the cause.
Its extraction read WNS -0.41 ns and hold -0.20 ns on the nominal SPEF, with
the clock port unrouted, so those figures mean nothing for the block. The next
step is to route once with the tree's nets on the default rule, and to find
whether the opens come from the main reroute or from the antenna passes.
