Runs
====

Each row is one run of the flow on the full-size block, at 8 threads up to p5
and from the clock tree on, and at 4 threads for the stages up to placement from
p8 on. Setup figures are at the slow corner (slow_1p08V_125C) in ``func`` mode,
with scan flip-flops, clock gates, 5% OCV and the specification's uncertainties,
with placement parasitics up to the clock tree and global-route parasitics at
global route. Hold is at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 10 10 8 8 8 26

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - s1
     - 3b0607f
     - synthesis, ``LANES`` = 2
     -
     -
     -
     -
     -
     - 143,433 cells, 69,862 without buffers and ties; 1.113 mm² without buffers
   * - s2
     - 3b0607f
     - synthesis, ``LANES`` = 3
     -
     -
     -
     -
     -
     - 163,825 cells, 79,656 without buffers and ties; 1.235 mm² without buffers
   * - p1
     - d900b0e
     - placement
     - -1.14
     - -66.6
     -
     -
     -
     - starting utilization 52%
   * - p2
     - 3b0607f
     - global placement (failed, GPL-0305)
     -
     -
     -
     -
     -
     - channel registers in a placement region
   * - p3
     - 3b0607f
     - placement
     - -7.39
     - -420
     -
     -
     -
     - channel region kept for legalization only
   * - p4
     - 3b0607f
     - placement
     - -1.05
     - -78.3
     -
     -
     -
     - die 2,729.16 x 1,364.58 µm, starting utilization 52.04%
   * - p5
     - af55cc6
     - placement with setup repair
     - -0.41
     - -2.48
     -
     -
     -
     - die 2,729.16 x 1,364.58 µm, starting utilization 52.04%
   * - r0
     - before af55cc6
     - global route, trial
     - -2.70
     -
     -
     - 106 to 4,612 (several layer settings)
     -
     - channels of 90 µm; overflow at both mouths of each channel
   * - p6
     - a9063d6 without 04b6c82
     - placement
     - -0.75
     - -7.63
     -
     -
     -
     - channels of 120 µm; rebuffer chains on the worst path
   * - p7
     - trial RTL (prefix incrementer in the CORDIC)
     - placement
     - -0.62
     - -8.59
     -
     -
     -
     - rebuffer chains taken out
   * - p8
     - 04b6c82
     - placement
     - -0.28
     - -1.17
     -
     -
     -
     - die 2,736.72 x 1,368.36 µm, starting utilization 51.88%
   * - p9
     - 04b6c82
     - placement, trial
     - -0.28
     - -1.17
     -
     - 251 (two router passes, no tree)
     -
     - bank selects moved to the array's east mouth; 1,024 overflows without
   * - c1
     - 04b6c82
     - clock tree with repair
     - -0.48
     - -3.24
     - +0.03
     -
     -
     - insertion 2.248 ns, skew 0.279 ns; 60% utilization
   * - g1
     - 04b6c82
     - global route with repair
     - -1.24
     - -110.6
     - -0.10
     - 0 (after 30 passes, 1,839 s)
     -
     - 60% utilization
   * - r1
     - 04b6c82
     - detailed route, then antenna repair (stopped)
     -
     -
     -
     -
     - 0 before repair; 136 to 334 after
     - 426 diodes on 209 nets
   * - r2
     - 04b6c82
     - detailed route without antenna repair
     -
     -
     -
     -
     - 0 (209 antenna nets)
     - 5.17 m of wire, 644,697 vias; 6 threads
   * - f1
     - 04b6c82
     - fill, final views and GDS
     -
     -
     -
     -
     -
     - GDS of 121 MB
   * - p10
     - 04b6c82
     - placement, small memories mapped in synthesis, bank selects moved
     - -0.48
     - -3.77
     -
     -
     -
     - die 2,729.16 x 1,364.58 µm (derived), 52.07%; 1,628 s
   * - c2
     - 04b6c82
     - clock tree with feeder heads, same-edge hold between clocks
     - -0.76
     - -12.83
     - +0.07
     -
     -
     - 537 balancing buffers; 363 s
   * - g2
     - 04b6c82
     - global route, calibrated layer RC (repair not finished)
     - -6.59 before repair
     - -805.6
     - -0.53
     - 0 after 175 passes (7,273 s), 6 trunk nets without their rule
     -
     - incremental route after repair looped again
   * - p11
     - 04b6c82
     - placement of the committed flow (frozen outline, no move), in ``make ci``
     - -0.45
     - -2.60
     -
     -
     -
     - 51.77%; 1,647 s

   * - c3
     - 04b6c82
     - clock tree on p11's placement, separate checkout, 6 threads
     - -0.74
     - -10.21
     - +0.08
     -
     -
     - one tree buffer at fanout 16; 417 s
   * - p12
     - 04b6c82
     - placement, third pass (clean checkout)
     - -0.45
     - -2.60
     -
     -
     -
     - repeats p11; 1,675 s
   * - c4
     - 04b6c82
     - clock tree, tree buffers split at eight loads
     - -0.74
     - -10.21
     - +0.08
     -
     -
     - 525 balancing buffers; 321 s
   * - g3
     - 04b6c82
     - global route, reserves 0.3/0.15/0.05, setup repair with buffering, antenna repair
     - -0.89 (-3.61 before repair)
     - -35.41
     - -0.11
     - 7 after 30 passes, 0 after repair
     -
     - 0 antenna nets on the global routes; 2,351 s
   * - r3
     - 04b6c82
     - detailed route
     -
     -
     -
     -
     - 0
     - 5.18 m of wire, 667,297 vias; 84 antenna nets; 5,289 s
   * - f3
     - 04b6c82
     - fill, final views, GDS and the whole sign-off run
     - -1.518 (sign-off)
     - -199.7 (sign-off)
     - -0.044
     -
     - 0 (kit's main rules)
     - LVS clean; GDS of 125 MB; sign-off 2,349 s
   * - e4
     - 04b6c82
     - repair stage on the extracted routes of r3
     - -0.884 (stage's own timing)
     - -9.44
     - +0.030
     -
     - 0
     - 67 clock delay buffers, 10 hold buffers, 1,579 nets rerouted; 0 antenna nets; 6,809 s
   * - f4
     - 04b6c82
     - final views of e4; extraction stopped (``clk_core`` cut at the port)
     - -3.088 (own extraction)
     - -68.4
     - -0.29
     -
     -
     - not signed off; the stage left the chain to the final views
   * - p13
     - trial
     - placement of a trial RTL change for setup, separate checkout
     - -0.56
     - -2.74
     -
     -
     -
     - 146,755 cells; starting utilization 52.16%
   * - p14
     - cb96c56 (trial files)
     - placement with the CORDIC's prefix adders as well, separate checkout
     - +0.26
     - 0.00
     -
     -
     -
     - 146,991 cells; starting utilization 52.08%
   * - p15
     - cb96c56
     - placement by the test command in a clean checkout
     - +0.23
     - 0.00
     -
     -
     -
     - 146,512 cells, 11,318 flip-flops; starting utilization 52.01%; 991 s with synthesis
   * - p16
     - cb96c56
     - global placement and stitching (``make gpl``), then placement from its database
     - +0.23
     - 0.00
     -
     -
     -
     - 80,800 placed instances, same cells and nets as p15; 954 s and 755 s at a load near 13
   * - p17
     - cb96c56
     - global placement and stitching by the test command in a clean checkout
     -
     -
     -
     -
     -
     - same database as p16; whole test command 1,141 s
   * - v1
     - 04b6c82
     - hand-off views and their check on the final database of f3
     - -1.52 (views session)
     -
     -
     -
     -
     - LEF, three Liberty models, six SDCs; every model equals the block's own timing without derates, clock-to-output aside (+19 to +46 ps)
   * - p18
     - cb96c56
     - placement, third pass's flow (13977db), clean checkout
     - +0.23
     - 0.00
     -
     -
     -
     - 1,635 s at a load near 15
   * - c5
     - cb96c56
     - clock tree
     - -0.03
     - -0.03
     - +0.07
     -
     -
     - 87,185 instances, 534 balancing buffers, tap means 2.192 to 2.332 ns; 765 s
   * - g4
     - cb96c56
     - global route with repair
     - -0.86
     - -13.11
     - -0.02
     - 0
     -
     - -3.96 ns before repair; 0 antenna nets on the global routes; 3,060 s
   * - r4
     - cb96c56
     - detailed route with antenna repair
     -
     -
     -
     -
     - 0
     - 98 antenna violations left; 7,404 s at a load near 20
   * - f5
     - cb96c56
     - final views and the whole sign-off run
     - -1.609
     - -106.5
     - +0.007
     -
     - 0 (sign-off DRC and LVS pass)
     - sign-off: 366 setup endpoints, 46 slew and 40 capacitance pins, 98 antenna nets, rtl fails; final stage -1.07 ns, TNS -29.38 ns; 188 s
   * - p19
     - cb96c56
     - placement, flow a641e7c (fitted layer RC with corner scale, macro-pin ties), clean checkout
     - -0.65
     - -84.74
     -
     -
     -
     - coarse estimator accumulation; 3,694 s at a load near 18
   * - c6
     - cb96c56
     - clock tree with branches moved off the macros
     - -0.91
     - -130.19
     - +0.07
     -
     -
     - 89,617 instances, 466 balancing buffers, tap means 2.222 to 2.359 ns; 500 s
   * - g5
     - cb96c56
     - global route (failed, EST-0104 after tap balancing on the global routes)
     - -7.97
     - -618.51
     - -0.35
     -
     -
     - before repair; taps balanced to 2.990 to 3.185 ns
   * - g6
     - cb96c56
     - global route without the balancing (flow cf59d7e; failed the bar of -1.5 ns)
     - -1.82
     - -87.73
     - -0.05
     - 0
     -
     - CORDIC ``y[14]`` to ``y[8]``, an ``o21ai_1`` driving 133 fF; tap means 2.528 to 3.274 ns on the global routes
   * - p20
     - 8ea2b50
     - placement (trial K6, flow 4f51712)
     - +0.26
     - 0.00
     -
     -
     -
     - 148,140 cells, starting utilization 52.17%; 503 s
   * - v2
     - cb96c56
     - hand-off views and their check on the final database of f5
     -
     -
     -
     -
     -
     - check passes at every corner; clock-to-output +15 to +49 ps against the block's own
   * - K7
     - 8ea2b50
     - tree and global route of flow cb1460a on p20's placement (trial, four threads)
     - -1.24
     - -27.81
     - -0.03
     - 0
     -
     - tree -0.46 ns; taps balanced on the global routes to 3.321 to 3.535 ns; 3,774 s for global route
   * - p21
     - 8ea2b50
     - placement, clean checkout of c6cc98c (``make signoff``)
     - +0.26
     - 0.00
     -
     -
     -
     - repeats p20; 105 s global placement, 78 s repair
   * - c7
     - 8ea2b50
     - clock tree
     - -0.46
     - -0.84
     - +0.07
     -
     -
     - tap means 2.374 to 2.501 ns on the tree's estimate; 2,617 hold buffers; 101 s
   * - g7
     - 8ea2b50
     - global route
     - -1.24
     - -27.81
     - -0.03
     - 0
     -
     - repeats K7; taps balanced to 3.321 to 3.535 ns; 749 s at eight threads
   * - r5
     - 8ea2b50
     - detailed route, stopped by the end of the session
     -
     -
     -
     -
     - 431
     - markers after 16 passes, 448 of 574 on Metal2 below the north pin channel
   * - K8
     - 8ea2b50
     - ``rtl`` check alone on g7's database and on the synthesized one
     -
     -
     -
     -
     -
     - 44 RTL registers without a partner, each a bit that synthesis removes as redundant
   * - p22
     - 8ea2b50
     - placement, clean checkout of 702338a on another machine
     - +0.26
     - 0.00
     -
     -
     -
     - repeats p21; 465 s global placement, 290 s repair
   * - c8
     - 8ea2b50
     - clock tree
     - -0.46
     - -0.84
     - +0.07
     -
     -
     - repeats c7; 3,632 tree buffers, all ``buf_16``; 405 s
   * - g8
     - 8ea2b50
     - global route
     - -1.24
     - -27.81
     - -0.03
     - 0
     -
     - repeats g7; 3,798 s; detailed routing stopped at once
   * - K9
     - 8ea2b50
     - tree on p22 with ``buf_4`` leaves and ``buf_8`` branches (trial)
     - +0.13
     - 0.00
     - +0.07
     -
     -
     - design area 2,225,613 to 2,170,931 µm²; register block below the fabric pins 84% to 72%
   * - K10
     - 8ea2b50
     - K9 with large gates' trunks from the box holding 80% of their registers (trial)
     - +0.13
     - 0.00
     - +0.07
     -
     -
     - latest tap before balancing 2.463 to 2.262 ns; 443 balancing buffers
   * - K11
     - 8ea2b50
     - K10 with a trunk for gates of 128 registers or more (trial)
     -
     -
     -
     -
     -
     - latest tap 2.264 ns, not kept
   * - K12
     - 066fa75
     - ``rtl``, bench, coverage, mutants on the synthesized database (trial)
     -
     -
     -
     -
     -
     - rtl: 11,332 of 11,332 registers proved; fails only on the pending row
   * - p23
     - 066fa75
     - placement, clean checkout of 034e104 (``make signoff``)
     - -0.30
     - -0.82
     -
     -
     -
     - starting utilization 52.41%; 148,744 cells
   * - c9
     - 066fa75
     - clock tree
     - -0.34
     - -1.10
     - +0.08
     -
     -
     - tap means 2.164 to 2.292 ns; 2,036 hold buffers; 387 s
   * - g9
     - 066fa75
     - global route
     - -0.95
     - -33.88
     - -0.02
     - 0
     -
     - first routes -0.95 ns; taps balanced to 3.507 to 3.737 ns; 29 slew, 12 capacitance pins over; 4,403 s
   * - r6
     - 066fa75
     - detailed route, stopped by the end of the session
     -
     -
     -
     -
     - 22,932
     - markers after the second pass (51,195 after the first; r5: 58,311)
   * - K13
     - 066fa75
     - tree on p23 with feeders beside their gates (trial)
     - -0.67
     -
     -
     -
     -
     - latest tap on the first global routes 4.296 ns; not kept
   * - K14
     - 066fa75
     - tree on p23 with every gate moved out of the SRAM array (trial)
     - -0.53
     -
     - +0.06
     -
     -
     - lane taps up to 4.477 ns on the first global routes; not kept
   * - K15
     - 066fa75
     - tree on p23 with the tree builder's gates moved out of the array (trial)
     - -0.23
     - -0.64
     - +0.08
     -
     -
     - first global routes: taps 2.428 to 3.090 ns (c9: 2.406 to 3.964 ns); 1,791 hold buffers
   * - K16
     - 066fa75
     - global-route stage on K15's tree (trial)
     - -1.30
     - -4.49
     - +0.04
     - 0
     -
     - taps balanced to 2.841 to 2.995 ns (g9: 3.507 to 3.737 ns); 2,641 s
   * - K17
     - 066fa75
     - K16's global routes with the chain of 19 rebuffers on ``fit.angle_unit.x[2]`` removed (trial)
     - -1.78
     - -10.90
     - +0.05
     -
     -
     - against -1.24 ns and -3.93 ns read the same way before the removal; the joined net from ``_233893_`` came back at 111 fF on the incremental route; not kept
   * - E3
     - 066fa75
     - K16's database with a SPEF of its own estimates read back and the parasitics source set to placement (trial)
     -
     -
     -
     -
     -
     - read nets kept their SPEF values through ``repair_design``, the nets that it changed got placement estimates, no EST-0104; kept in the repair stage
   * - K18
     - 066fa75
     - tree on p23 with ``coarse.previous_gate`` split into two gates of 37 registers (trial)
     - -0.23
     - -0.64
     - +0.08
     -
     -
     - first global routes: latest tap 2.796 ns (K15: 3.090 ns), latest less its removable balancing buffers 2.559 ns (K15: 2.962 ns)
   * - p24
     - 066fa75
     - placement, seventh pass (clean checkout of 6e59778)
     - -0.30
     - -0.82
     -
     -
     -
     - equal to p23; 52.41% starting utilization
   * - c10
     - 066fa75
     - tree with the split gate (commit 4069d7e)
     - -0.23
     - -0.64
     - +0.08
     -
     -
     - 246 lane registers unclocked (``equiv`` fails); stopped in global route
   * - c11
     - 066fa75
     - tree, every lane register clocked (commit 31db6fe)
     - -0.20
     - -0.43
     - +0.07
     -
     -
     - 477 balancing buffers, 89,816 instances; ``check_setup`` clean, ``equiv`` passes
   * - K19
     - 066fa75
     - global route without repair on c11 (trial)
     -
     -
     -
     -
     -
     - latest taps lane 1's west-column taps, inputs at 2.21 to 2.28 ns; its trunk branch detoured over Metal5 in the array's column gap
   * - g11
     - 066fa75
     - global route on c11
     - -1.58
     - -11.66
     - +0.04
     - 0
     -
     - taps balanced to 3.004 to 3.188 ns; stopped at the bar of -1.5 ns; 2,787 s
   * - B1
     - 066fa75
     - placement, tree and first global route with a 50% soft blockage over each array channel (trial, three threads)
     - -1.67
     - -26.21
     - -0.14
     - 0
     -
     - placement +0.12 ns (p23: -0.30 ns); channels 31% and 36% full; tree with the unclocked lane registers
   * - K20
     - 066fa75
     - tree on p24 with each large gate's trunk on a line of its own where branches leave the macros (trial), and a global route without repair
     - -0.23
     - -0.61
     - +0.07
     -
     -
     - first global routes: latest tap less its removable balancing buffers 2.678 ns (K19: 3.124 ns)
   * - r7
     - 066fa75
     - detailed route of g11's database, by hand (trial, twelve threads)
     - -1.19
     - -6.36
     - -0.01
     -
     - 0
     - 12 passes, 5,814 s; 88 antenna nets; figures of the final stage f6 on its nominal extraction; clock 3.023 ns and 0.525 ns at slow
   * - E5
     - 066fa75
     - repair stage on r7's routes (trial, six threads)
     - -1.54
     - -14.02
     - +0.03
     -
     -
     - from -1.51 ns and -30.83 ns on the extraction at sign-off's slow wire scale; taps 2.831 to 3.017 ns; 1,019 nets changed; its routing rewrote all 93,345 untouched nets, 5,277 of them clock or port nets, and the stage stopped
   * - p25
     - 066fa75
     - placement, eighth pass (clean checkout of 1d080ce, channel blockages)
     - +0.12
     - 0
     -
     -
     -
     - 52.41% starting utilization
   * - c12
     - 066fa75
     - tree, eighth pass
     - 0.00
     - 0
     - +0.08
     -
     -
     - 375 balancing buffers, 1,760 hold buffers
   * - g12
     - 066fa75
     - global route, eighth pass
     - -0.38
     - -1.03
     - +0.05
     - 0
     -
     - taps balanced to 2.454 to 2.630 ns on the global routes; first routes -1.73 ns; 1,875 s
   * - r8
     - 066fa75
     - detailed route, eighth pass (not finished)
     -
     -
     -
     -
     - 687
     - markers after pass 9, over the array's west column on Metal4 and Metal5 against the SRAMs' supply stripes; stopped by the end of the session
   * - T10
     - 066fa75
     - first global route of c12 with a reserve of 0.35 on TopMetal1 (trial, eight threads)
     - -1.73
     - -32.95
     -
     - 0
     -
     - 462 µm of TopMetal1 guides inside the SRAMs against 36,722 µm in g12
   * - p26
     - 066fa75
     - placement, ninth pass (clean checkout of 1c965da)
     - +0.12
     - 0
     -
     -
     -
     - 52.41% starting utilization; p25 repeated
   * - c13
     - 066fa75
     - tree, ninth pass
     - 0.00
     - 0
     - +0.08
     -
     -
     - c12 repeated
   * - g13
     - 066fa75
     - global route, ninth pass, TopMetal1 reserve 0.35
     - -0.47
     - -1.43
     - +0.04
     - 0
     -
     - taps balanced to 2.456 to 2.610 ns; first routes -1.73 ns; 1,654 s
   * - r9
     - 066fa75
     - detailed route, ninth pass
     -
     -
     -
     -
     - 0
     - 9 passes, 3,867 s at twelve threads; 89 antenna nets
   * - f7
     - 066fa75
     - final and sign-off, ninth pass (run of record)
     - -0.707
     - -4.206
     - +0.029
     -
     - 0
     - sign-off figures at slow; clock 2.441 ns and 0.427 ns at slow; 25 checks pass, antenna, slack and clocks open; 175 min in all
   * - A1
     - 066fa75
     - antenna repair and detailed route on r9's routes (trial, four threads)
     -
     -
     -
     -
     - 0
     - 89 to 5 antenna nets in 1,860 s; every net rewired; clk_core's wire left off its port pin, extraction stopped (STA-1670)
   * - E6
     - 066fa75
     - repair stage in rounds on r7's routes (trial, four threads)
     - -1.48
     - -12.01
     - +0.03
     -
     - 0
     - figures before routing, on mixed estimates; round 1 routed to 0 markers and 0 antenna nets, then 36 open clock nets and clk_core cut; no database
   * - A2
     - 066fa75
     - A1 with clk_core's non-default rule removed and its wire destroyed (trial, six threads)
     -
     -
     -
     -
     -
     - clk_core left unrouted
   * - W2
     - 066fa75
     - detailed route again on r9's routes, nothing changed (trial, five threads)
     -
     -
     -
     -
     - 0
     - 1,700 s; 90 antenna nets; 39 open nets, all of the trunk rule
   * - W3
     - 066fa75
     - W2 with the trunk rule taken off its 55 nets (trial, five threads)
     -
     -
     -
     -
     - 0
     - 1,513 s; 89 antenna nets; 5 open nets
   * - W1
     - 066fa75
     - W2 with the wires of the trunk rule's 55 nets destroyed (trial, six threads)
     - -0.707
     - -4.224
     - +0.022
     -
     - 0
     - 1,454 s; 89 antenna nets; 0 open nets; figures on its own extraction without the sign-off run
   * - N1
     - 066fa75
     - global route again on g13 and antenna ratios of r9's 89 antenna nets (trial, two threads)
     -
     -
     -
     -
     -
     - median ratio 0.35 of the limit on the global routes; 22 break it, 34 reach half of it
   * - p27
     - 066fa75
     - placement, margin 0.45 ns, layer RC of f7 (tenth pass)
     - +0.11
     - 0
     -
     -
     -
     - 866 s
   * - c14
     - 066fa75
     - clock tree, margin 0.35 ns
     - -0.06
     - -0.09
     - +0.07
     -
     -
     - 341 s
   * - g14
     - 066fa75
     - global route, margin 0.20 ns
     - -0.58
     - -0.95
     - +0.07
     - 0
     -
     - first routes -1.38/-45.71; 0 antenna nets; 1,878 s
   * - r10
     - 066fa75
     - detailed route
     - -0.695
     - -2.173
     - +0.007
     -
     - 0
     - own extraction; 96 antenna nets; 3,717 s
   * - e1
     - 066fa75
     - repair stage, round 1 not kept
     - -1.320
     - -7.369
     - +0.036
     -
     - 0
     - own extraction; 1 antenna net; 0 open nets; 27 buf_1 in series on the worst path; 3,384 s
   * - f8
     - 066fa75
     - final, views, own checks and whole sign-off (make signoff from a clean checkout of a7a2e70)
     - -0.695
     - -2.172
     - +0.036
     -
     - 0
     - sign-off figures; 25 checks pass; electrical fails on 2 pins; antenna 96, slack, clocks 5 pins open; wire cap passes on every layer; 262 min in all
   * - E7
     - 066fa75
     - repair stage of a7a2e70 on r9's routes (trial, three threads)
     - -1.005
     - -7.129
     - +0.026
     -
     - 0
     - round 1 not kept; 2 antenna nets; 0 open nets; 28 buf_1 in series on the worst path
   * - E9
     - 066fa75
     - repair stage on r10's routes with sizing only, half the slew limit and the fitted Steiner resistance (trial, seven threads)
     - -0.332
     - -0.474
     - +0.039
     -
     - 0
     - round 1 kept, own extraction; 1 antenna net; 0 open nets; no sign-off run
   * - p28
     - 066fa75
     - placement (eleventh pass, make signoff from a clean checkout of 03aa0c1)
     - +0.11
     - 0
     -
     -
     -
     - 395 s; same figures as p27 on a new machine
   * - c15
     - 066fa75
     - clock tree
     - -0.06
     - -0.09
     - +0.07
     -
     -
     - 180 s
   * - g15
     - 066fa75
     - global route
     - -0.58
     - -0.95
     - +0.07
     - 0
     -
     - first routes -1.38/-45.71; 0 antenna nets; 849 s
   * - r11
     - 066fa75
     - detailed route
     - -0.695
     - -2.173
     - +0.007
     -
     - 0
     - own extraction; 96 antenna nets; 1,913 s
   * - e2
     - 066fa75
     - repair stage, rounds 1 and 2 kept
     - -0.206
     - -0.389
     - +0.039
     -
     - 0
     - own extraction; round 1 -0.332/-0.474; 0 antenna nets; 0 open nets; 3,109 s
   * - f9
     - 066fa75
     - final, views, own checks and whole sign-off
     - -0.206
     - -0.389
     - +0.039
     -
     - 0
     - sign-off figures; 25 checks pass; 0 antenna nets, 0 clock pins over the limit; electrical 1 pin (339.1 fF); global route against sign-off 1,417 ps; 146 min in all
   * - L1
     - 066fa75
     - 03aa0c1 to global route with slew repaired to half the limit from placement on (trial, four threads from the tree on)
     - -0.39
     - -0.68
     - +0.03
     - 0
     -
     - placement +0.06, tree -0.16/-0.16; area +0.4% on g15; 0 antenna nets
   * - p29
     - 066fa75
     - placement, slew to half the limit (twelfth pass, make grt and then make signoff from a clean checkout of cbebf4c)
     - +0.06
     - 0
     -
     -
     -
     - 314 s
   * - c16
     - 066fa75
     - clock tree
     - -0.16
     - -0.16
     - +0.07
     -
     -
     - 194 s
   * - g16
     - 066fa75
     - global route
     - -0.39
     - -0.68
     - +0.03
     - 0
     -
     - first routes -1.65/-40.15; 0 antenna nets; 1,022 s; same figures as L1
   * - r12
     - 066fa75
     - detailed route
     - -0.337
     - -0.588
     - +0.017
     -
     - 0
     - own extraction; 103 antenna nets; 1,852 s
   * - e3
     - 066fa75
     - repair stage, round 1 not kept (lost 21 ps of WNS)
     - -0.358
     - -0.441
     - +0.033
     -
     - 0
     - round 1's own extraction; 4 antenna nets; final database is r12's; 1,755 s
   * - f10
     - 066fa75
     - final, views, own checks and whole sign-off
     - -0.337
     - -0.588
     - +0.017
     -
     - 0
     - sign-off figures; 25 checks pass; antenna 103, slack, clocks 6 pins open; global route against sign-off 769 ps; 93 min in all
   * - E10
     - 066fa75
     - repair stage on r12's routes with buffering, chain removal and register sizing (trial, four threads)
     - -0.206
     - -0.351
     - +0.043
     -
     - 0
     - round 1, own extraction; 2 antenna nets; 0 open nets; stopped in round 2 before its route
   * - p30, c17, g17, r13
     - 066fa75
     - placement to detailed route (thirteenth pass, make route and then make signoff from a clean checkout of 5d94c01)
     - -0.337
     - -0.588
     - +0.017
     - 0
     - 0
     - same figures as p29 to r12 at every stage; 103 antenna nets; 3,070 s to detailed route
   * - e4
     - 066fa75
     - repair stage, rounds 1 and 2 kept
     - -0.199
     - -0.199
     - +0.032
     -
     - 0
     - own extraction; round 1 -0.206/-0.351 as E10; 0 antenna nets; 0 open nets; 2,238 s
   * - f11
     - 066fa75
     - final, views, own checks and whole sign-off
     - -0.199
     - -0.199
     - +0.032
     -
     - 0
     - sign-off figures; 25 checks pass; 0 antenna nets, 0 clock pins over the limit; slack 1 endpoint and electrical 1 pin (325.8 fF) open; about 122 min in all
   * - p31, c18, g18, r14
     - e16f7e8
     - placement to detailed route (fourteenth pass, make route and then make signoff from a clean checkout of e16f7e8)
     - -0.017
     - -0.017
     - +0.043
     - 0
     - 0
     - placement +0.46, tree +0.26, global route +0.13 (TNS 0, hold +0.06); detailed route on the repair stage's extraction; 104 antenna nets; 8,915 s to detailed route on a slower machine
   * - e5
     - e16f7e8
     - repair stage, round 1 not kept (hold -0.048 ns at fast)
     - -0.017
     - -0.017
     - +0.043
     -
     - 0
     - round 1 +0.008/0, 1 antenna net, no pin over a limit, hold -0.048 at fast on lane 0; round 0 written; fifth start (commit 32c0758), the first four stopped with GRT-0703; 3,689 s
   * - f12
     - e16f7e8
     - final, views, own checks and whole sign-off
     - -0.017
     - -0.017
     - +0.043
     -
     - 0
     - sign-off figures; 25 checks pass; setup 1 endpoint, antenna 104 nets, electrical 1 pin (373.6 fF), clocks 5 pins (163 ps) open; stage margins met; global route against sign-off 805 ps; 148 min from detailed route

Records of the runs that decided something: ``size.rst`` (s1, s2), ``placement.rst``
(p1 to p8), ``first_pass.rst`` (p9, c1, g1, r1, r2, f1 and the whole sign-off run on
f1), ``second_pass.rst`` (p10, c2, g2, p11 and trial a1), ``third_pass.rst`` (c3, p12,
c4, g3, r3, f3, the whole sign-off run on f3 and trials T1, T2, R2 and D1),
``routed_repair.rst`` (C5, C6, G7, E1, E2, e4, f4, p13, p14 and p15),
``placement_split.rst`` (p16 and p17), ``views.rst`` (v1, v2), ``fourth_pass.rst``
(p18 to f5, p19 to g6, p20 and trials K1 to K7), ``fifth_pass.rst``
(p21, c7, g7, r5 and trial K8), ``sixth_pass.rst`` (p22, c8, g8, p23, c9, g9,
r6 and trials K9 to K16), ``seventh_pass.rst`` (p24, c10, c11, g11, r7 and trials K17, E3, K18, K19, B1, K20, r7, E4 and E5), ``eighth_pass.rst`` (p25, c12, g12, r8 and trial T10), ``ninth_pass.rst`` (p26, c13, g13, r9, f7 and trials A1, A2 and E6), ``tenth_pass.rst`` (p27, c14, g14, r10, e1, f8 and trials W1 to W3, N1, E7 and E9), ``eleventh_pass.rst`` (p28, c15, g15, r11, e2, f9, the trace of global route against sign-off on f9 and trial L1), ``twelfth_pass.rst`` (p29, c16, g16, r12, e3, f10, the trace on f10, trial E10, and the thirteenth pass p30 to f11), ``fourteenth_pass.rst`` (p31, c18, g18, r14, e5 and f12, on RTL e16f7e8), ``correlation.rst`` (correlation of the estimates with sign-off on f7).
