Fourteenth full pass
====================

RTL e16f7e8 mends two functional faults. A result written while STREAM_EN is 1
was lost when its user had started under STREAM_EN 0 and the FIFO was full at the
write, because the fit scheduler checked for room only when a user started and
``result_port`` dropped a push into a full FIFO without a sign. The result now
waits in a state of its own until the FIFO has room or STREAM_EN is 0, and its
table write and push happen in that one cycle. A response without users that
ended in the cycle after its bind was classified by ``rx_num_users``, which shows
the new bank's count only a cycle later, so it took the delayed path of a
response with users and freed its bank about 13 cycles late. The ingress now
classifies such an end by the count being copied.

The bench runs ``stream_switch`` and ``quick_empty`` were written for the two
faults. Built with Verilator from the RTL before e16f7e8, both fail::

   BENCH FAIL stream_switch: user 3 of response 1 was written while the FIFO was full and STREAM_EN was 1
   BENCH FAIL stream_switch: response 1 beat 3: got 1106a54de35a044a, expected 10c6b9843360043c
   BENCH FAIL stream_switch: 1 result beats missing, next is response 1 beat 7
   BENCH FAIL quick_empty: gap 6: OVERRUN after two responses without users, bank 1 was not freed at the first end

On e16f7e8 both pass, with the ten earlier runs. ``signoff run --only
lock,design,bench,coverage,mutants`` passes: 12 of 12 runs, completion 2,554
cycles (2,537 before, one cycle more per user for the result state), 99.33% of
lines and 98.94% of branches, mutants 30 of 30 and 17 of 20 with the same three
survivors. ``scripts/completion_cycles.py`` gives the completion of each
allocation with two and three lanes (*ULSYNC specification*, section Completion
budget).

Stages to detailed route (runs p31, c18, g18 and r14)
-----------------------------------------------------

The pass ran from a clean checkout of commit e16f7e8 with an empty ``build/``, at
the pinned thread counts, on a machine slower than the one of the thirteenth pass
(placement 494 s against 314 s): ``make route`` first, and then ``make signoff``
in the same checkout after the later commits, which change no input of the
stages up to detailed route. Synthesis gave 148,683 cells with 11,305 flip-flops,
and the floorplan starts at 52.45%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Time
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Thirteenth pass
   * - Placement
     - p31
     - 494 s
     - +0.46
     - 0
     -
     - +0.06, 0 (p30)
   * - Tree, after repair
     - c18
     - 441 s
     - +0.26
     - 0
     - +0.08
     - -0.16, -0.16, +0.07 (c17)
   * - Global route, first routes
     - g18
     -
     - -2.28
     - -50.10
     - -0.18
     - -1.65, -40.15, -0.13 (g17)
   * - Global route, after repair
     - g18
     - 2,922 s
     - +0.13
     - 0
     - +0.06
     - -0.39, -0.68, +0.03 (g17)
   * - Detailed route, extracted
     - r14
     - 4,243 s
     - -0.017
     - -0.017
     - +0.043
     - -0.337, -0.588, +0.017 (r13)

The detailed route row is the repair stage's own extraction of r14 (round 0).
r14 left 0 markers, 104 antenna nets and one pin over a limit
(``ingress.cal_x0[20]``, a scan register). Global route repaired 60 setup
endpoints from -0.334 ns to +0.170 ns after the taps were balanced.

Repair stage (run e5)
---------------------

The stage's first start stopped in round 1 with GRT-0703 in ``remove_buffers``,
after the setup repair, on three rebuffering cells that global route had left in
a chain. Three more starts, each with one change, stopped with the same message
in the incremental global route's update: the update brought forward before the
chain removal (commit 701ff58), the driver swap moved ahead of the incremental
session (47177a8) and the setup repair without pin swaps (8f87cf7), where the
repair had only resized five gates. Trial sessions on r14's routes updated
cleanly after a master swap of the scan register alone, after four clock sink
buffers alone, and after the slew repair of round 1. The cause inside the router
was not found. Commit 32c0758 routes the whole block globally after each round's
repairs instead, and the fifth start ran.

The fifth start took 3,689 s. Round 1 sized up the scan register, buffered four
clock sinks, removed the three chained cells and repaired setup. Its routes met
setup and left one antenna net and no pin over a limit, but hold at the fast
corner fell to -0.048 ns, so the stage's rule dropped it and wrote round 0, that
is r14's routes without fillers::

   eco: round 0 setup_slow -0.017 tns_slow -0.017 setup_fast 2.514 hold_slow 0.158 hold_fast 0.043 extract_time 248 antenna_nets 104 electrical 1
   eco: round 1 setup_slow 0.008 tns_slow 0.000 setup_fast 2.504 hold_slow 0.108 hold_fast -0.048 extract_time 193 markers 0 antenna_nets 1 electrical 0 antenna_passes {107 16} nets_changed 118 repair_time 161 route_time 1091 antenna_time 1937
   eco: round 1 not kept

The worst hold path of round 1 runs inside fit lane 0, from ``phase_sample[0]``
to ``index_sample[0]``, with the capture clock 1.303 ns against the launch's
1.026 ns at the fast corner. The round destroys and reroutes the 57 nets of the
trunk rule, and the rerouted trunks are not balanced again (open item), so the
hold repair's 30 ps margin on the previous extraction did not hold. Five
endpoints missed. The detailed route of the round took 1,091 s, against 340 s in run e4 on the
thirteenth pass's faster machine, and the two antenna passes 1,937 s.

Sign-off of run f12
-------------------

The flow to the final database took 3,987 s from detailed route, the views
747 s and the sign-off run 2,438 s, 148 minutes in all. The own checks pass but
for the slack correlation::

   SIGNOFF FAIL ulsync (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - f11 (thirteenth pass)
     - f12
   * - Setup, ``func``, slow
     - -0.199 ns, 1 endpoint
     - -0.017 ns, 1 endpoint (``result_select[1][4]`` to ``core_rdata[8]``)
   * - Hold, lowest
     - +0.032 ns
     - +0.043 ns
   * - Antenna nets
     - 0
     - 104, up to 407.45 on Metal3
   * - Clock pins over 150 ps at typical
     - 0 (worst 131.9 ps)
     - 5, up to 163.01 ps (``fit.angle_unit.x[7]``)
   * - Electrical
     - 1 pin, 325.8 fF
     - 1 pin: ``ingress.cal_x0[20]`` drives 373.6 fF at slow (limit 300 fF)
   * - Power, typical, workload
     - 64.029 mW
     - 63.272 mW
   * - Static IR drop, VDD and VSS
     - 0.083%, 0.093%
     - 0.113%, 0.082%
   * - Clock insertion and skew, slow
     - 2.488, 0.475 ns
     - 2.624, 0.510 ns
   * - Clock insertion and skew, typical and fast
     - 1.607 and 0.282 ns, 1.141 and 0.198 ns
     - 1.726 and 0.330 ns, 1.216 and 0.220 ns
   * - Wire capacitance, Metal2 to TopMetal1
     - -0.5, +0.9, -2.4, +0.5, +2.9%
     - -0.1, -0.6, -3.1, -2.3, -7.4%
   * - Global route against sign-off
     - 768 ps worst, 455 ps 95th percentile, mean 181 ps
     - 805 ps worst, 415 ps 95th percentile, mean 163 ps
   * - 95th-percentile loss against margin
     - 476/450, 278/350, 234/200 ps
     - 359/450, 194/350, 146/200 ps

``rtl``, ``equiv``, ``gatesim``, ``lvs``, ``drc``, ``routing``, ``ir`` and
``power`` pass, and ``bench`` passes its twelve runs with the completion at
2,554 cycles. The sign-off run's fanout items pass, while the
stage's own report lists nine drivers with more than 8 loads (up to 21, from
placement buffers and one synthesized gate), which appear at the end of global
route. This was seen and not traced.

The rows of ``signoff/pending`` are keyed to the items that their reasons name
(``ulsync:slack:setup/func/slow_1p08V_125C``, the capacitance items at slow and
typical, ``ulsync:antenna:nets`` and the clock slew items at typical), so that any
other failure of those checks fails a run. ``signoff run --only
antenna,clocks,electrical,slack`` on f12's database with those rows (run pk)
reports each of the four checks OPEN, with every failing item under its row and
no row left without a failing item.

With the slew bound and the new synthesis, the estimates before detailed route
were all met for the first time (placement +0.46 ns, global route +0.13 ns), and
every stage loses less than its margin. The detailed route left setup 17 ps short
and 104 antenna nets, which only a kept repair round removes. The next step is a
hold margin in the repair round that covers the rerouted trunks, or keeping the
trunks' wires through the round.
