Repairs on the routed block
===========================

The third pass left setup 1.518 ns short at the slow corner, with 0.51 ns of the
worst path's loss in tap-to-tap skew, and hold, slew, capacitance and antenna
misses besides (run f3). This pass tried to repair the routed block on its own
extraction, in a new stage between detailed route and the final views
(``flow/eco.tcl``, ``make eco``). The stage ran to the end in run e4, but the
block it wrote is worse than run f3 and has an open on the clock port net, so
the stage is not in the chain to the final views, and run f3 stays the signed-off
state of record.

Cause
-----

On run f3's extraction at the slow corner (sign-off's parasitics, no derate), the
registers below each tap see the clock at a mean of 2.264 to 2.959 ns, and the
sinks span 2.258 to 3.038 ns. The taps were balanced on placement estimates. The
trunk net ``clock_trunk_2_2_net`` carries 306 fF there, against 87 to 168 fF on
the three other trunk nets read, so every tap below it is late:

::

   clock_trunk_2_2/X (sg13g2_buf_16)   375.5 fF   0.181 ns
   clock_trunk_3_4/X (sg13g2_buf_16)    91.3 fF   0.406 ns

The stage was meant to balance the taps again on the extracted arrivals and to
repair the rest where the parasitics are known.

Stage
-----

The stage extracts the routed database in a session of its own (extraction drops
the router's patches from the database that it runs on), reads the SPEF with 12%
more capacitance at the slow corner and 12% less at the fast one, as sign-off's
corner parasitics do, and then:

* adds or removes balancing buffers at each tap, toward the latest tap that has
  none left to remove;
* buffers register clock pins over 200 ps of slew at the slow corner;
* repairs slew, capacitance and fanout, and sizes for setup;
* delays the clock of late capture registers by one buffer per 130 ps missed,
  while their launched paths keep 0.1 ns and their clock arrives by 2.6 ns;
* repairs hold at both corners;
* legalizes only new and resized cells, unroutes the nets whose pins changed or
  moved, routes them again and repairs antennas on the detailed routes in up to
  three rounds.

The tree stage now sources the same tap-arrival procedures
(``flow/clock_taps.tcl``). Trial C5 reran the tree stage with it on run p12: the
database is byte-identical to run c4's, so the later stages kept their results.
Trial C6 did the same once the balancing buffer became a shared procedure, with
the same checksum. Hold repair with the hold list became one procedure for the
tree, global-route and repair stages (``flow/hold_repair.tcl``); trial G7 reran
the global-route stage with it on run c4 and reported every figure of run g3
again (274 setup and 977 hold buffers, the same jumpers and diodes, WNS -0.89 ns,
TNS -35.41 ns, hold -0.11 ns), though its database is not byte-identical.

Trials and run e4
-----------------

All ran on run r3's routes at eight threads. E1 and E2 were stopped once e4,
which runs the committed script through make, had passed them.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Steps
     - Result on the stage's own timing
   * - E1
     - taps, repairs, sizing, hold
     - tap spread 0.730 ns (with derate), 21 buffers added and 85 removed; WNS
       -1.52 to -0.997 ns, TNS -16.6 ns; 1,511 nets changed; detailed route clean
       after 6 passes; 85 antenna nets, then 6, then 1
   * - E2 (first)
     - clock sinks over 100 µm from their driver buffered
     - 1,480 sinks matched (registers 50 to 150 µm from their leaf buffer are
       common), so the rule was replaced by the 200 ps slew rule
   * - e4
     - the committed stage (flow commit da6f42f), as E2 with the slew rule
     - 1 clock sink buffered; sizing 363 cells and 351 pin swaps (-1.395 to
       -0.997 ns); 67 registers delayed by one buffer; WNS -0.884 ns, TNS
       -9.44 ns, 39 endpoints; hold +0.030 ns (10 buffers); 1,579 nets changed;
       0 routing violations; antenna nets 86, 6, 1, then 0; 6,809 s

Run f4: what the stage left
---------------------------

The final stage wrote the views of e4 and then stopped on its own extraction:

::

   [ERROR STA-1670] .../final/ulsync.spef line 3566163, syntax error

The SPEF gives ``clk_core`` no connection. The detailed router of e4 rewrote that
net's wire without its Metal3 segment from the port pin (x 0 to 0.72 µm) to the
via stack at x 0.96 µm, so the port is cut from the trunk. The router reported
no violation. The own checks that extract failed the same way, and the whole
sign-off run was not started.

To see what the stage had done, the SPEF was read once more without that net, at
the slow corner with 12% more capacitance and at the fast corner with 12% less,
against ``constraints/func.sdc`` (an own measurement, not sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f3 (sign-off)
     - f4 (own extraction)
   * - Setup WNS, slow
     - -1.518 ns
     - -3.088 ns (169 endpoints, TNS -68.4 ns)
   * - Hold WNS, fast
     - -0.044 ns
     - -0.29 ns (340 endpoints, TNS -21.1 ns)
   * - Clock sinks, slow, no derate
     - 2.258 to 3.038 ns
     - 1.733 to 2.534 ns (skew 0.801 ns)
   * - ``clock_trunk_2_2_net``
     - 306 fF
     - 186 fF

Two faults of the stage explain it.

* Its detailed routing reroutes clock trunk nets that the stage never touched.
  ``clock_trunk_2_2_net`` lost its detour, so the taps below it (clock_tap_16 to
  22) now come 0.6 ns earlier than the stage had balanced them for, and the same
  rerouting cut ``clk_core``.
* The repairs time every net that they add or change without its wire (OpenROAD
  reports EST-0027 and falls back to wire load), since estimates cannot be mixed
  with a read SPEF (EST-0104). The slew repair's new buffers were sited and
  sized on that view: ``fanout31522`` (``sg13g2_buf_1``) drives 517 fF with
  3.25 ns of slew on the new worst path, from ``ingress.cal_x0[15]`` to
  ``coarse.current_sum[0][11]``, and hold repair saw 10 endpoints where the
  extraction shows 340.

Next: route the trunk so that its detour cannot arise (or balance the taps on
the global routes, where the detour already shows), keep the trunk's wires out
of the repair stage's rerouting, and time the repairs on global-route estimates
of the changed nets, then extract and check again before the views are written.

RTL changes for setup
---------------------

Run p13 placed a first set of RTL changes in a separate checkout at four
threads: carry-save stages ahead of one adder in the coarse estimator's step and
rounding sums, registered copies of the combiner's clears and of the lanes'
clock-gate window, one select per result-table entry, the derotation terms
tabulated with the sine table, a one-hot slot ring and an early DC-crossing flag
in the scheduler. The bench stayed bit-exact at 2,537 cycles; mutants 30 of 30
and 17 of 20 (a new survivor, the lane gate's enable stuck at 1, changes only
clock activity). Synthesis gave 146,755 cells (142,774 before), starting
utilization 52.16%. Placed WNS -0.56 ns, TNS -2.74 ns (p12: -0.45 ns, -2.60 ns):
every group it changed has positive placed slack, and the ten worst paths are all
in the CORDIC's double micro-rotation, which it did not change.

Run p14 added parallel prefix adders (Han-Carlson, ``rtl/prefix_adder.sv``) for
every carry-propagate sum of the CORDIC's rotation, with every second level kept
in synthesis. Synthesized alone with the flow's script, the CORDIC's worst
arrival fell from 5.83 ns to 3.85 ns; the adders rewritten without the kept
levels gave 5.27 ns, because area recovery folds an unkept tree back into a
ripple carry. Placed WNS +0.26 ns, TNS 0.00 ns; the worst paths are
``ingress.rx_bank`` to ``ingress.offset_base`` and the coarse update to the bank
sums, all near the placement's 0.25 ns repair margin. Bench bit-exact at 2,537
cycles, mutants 30 of 30 and 17 of 20, 146,991 cells, utilization 52.08%. The
four-state check failed on p13's coarse estimator (Icarus refuses a function with
an unpacked-array port); the function now takes five ports and the check passes.
Both changes are in the RTL at commit cb96c56. Run p15 is their placement in a
clean checkout by the test command: WNS +0.23 ns, TNS 0.00 ns, 146,512 cells,
11,318 flip-flops, starting utilization 52.01% (the five-port function
synthesizes slightly apart from p14's).

Not run
-------

The whole sign-off run on f4; LVS or DRC on its GDS; the own checks after
``cell_roles``. The pass's own figures above come from one session's extraction
and are not sign-off figures.
