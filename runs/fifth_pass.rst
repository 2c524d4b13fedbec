Fifth full pass
===============

The fifth pass is ``make signoff`` from a clean checkout of commit c6cc98c (RTL
8ea2b50, flow cb1460a, committed bars, empty ``build/``), on a new machine with
no earlier results. Stages up to placement ran at four threads and the back end
at eight. The run reached detailed routing. The session ended during its
routing, so it has no final database, no extraction and no sign-off run, and
the state of record for those checks stays run f5 (``fourth_pass.rst``).

Runs
----

Placement, tree and global route repeat the figures of runs p20 and K7 exactly,
which shows that the stages repeat at their pinned thread counts from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Stage
     - Figures (slow corner, ``func``; hold at the fast corner)
     - Wall time
   * - Synthesis
     - 148,140 cells, 2,429,252 µm²
     - 45 s
   * - p21, placement
     - WNS +0.26 ns, TNS 0 (p20: the same); starting utilization 52.17%
     - 105 s global placement, 78 s repair
   * - c7, clock tree
     - WNS -0.46 ns, TNS -0.84 ns, hold +0.07 ns after 2,617 hold buffers; tap
       means 2.374 to 2.501 ns after eight balancing rounds on the tree's
       estimate; 61% utilization
     - 101 s
   * - g7, global route
     - First routes: WNS -6.49 ns, TNS -408.47 ns, hold -0.51 ns. Taps balanced
       on the global routes (spread 1.022 ns, 726 buffers added and 5 removed,
       then 2 added and 93 removed) to means of 3.321 to 3.535 ns. After
       repair: WNS -1.24 ns, TNS -27.81 ns, hold -0.03 ns, no overflow, no
       antenna net; 63% utilization
     - 749 s
   * - r5, detailed route
     - 58,311 markers after the first pass, 3,536 after the fifth, 574 after
       the fifteenth and 431 after the sixteenth; stopped by the end of the
       session
     - over 8,000 s, not finished

The global-route stage now takes 749 s at eight threads, against 3,774 s for
trial K7 at four threads and a load near 15.

Setup at global route
---------------------

The worst paths of run g7 run from ``registers.result_select`` through the
register read multiplexer to ``registers.core_rdata``. The select register
drives 229 fF with 1.18 ns of slew, and the launch clock arrives 0.42 ns after
the capture clock::

   3.461    3.461   clock network delay (propagated)
   1.184    4.645 v registers.result_select[1][17]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
   11.305   data arrival time
   3.041   10.559   clock network delay (propagated)
   -1.237   slack (VIOLATED)

Twelve repair buffers are left above the fanout limit of 8, up to 21
(``place21911``), and one pin is over the capacitance limit, on the global
routes after repair.

Routing markers
---------------

The detailed router's markers after its fifteenth pass (``drc.rpt-15.rpt``,
574 markers) lie almost all in one area, x 800 to 1,200 µm and y 1,200 to
1,368 µm, below the fabric port pins on the north edge, where the register
block and its 36 result-table entries of 64 bits sit. 448 of them are Metal2
shorts and spacing. With the markers in one place, the router's late passes
work on few regions at a time (13 min 49 s of CPU in 8 min 10 s for the
fifteenth pass), so each pass removes few markers. Run r4 of the third pass's
flow reached 0 markers in 7,404 s. The placement density of the register block
under the north pin channel is the next thing to judge at global route.

Trial K8, the rtl check
-----------------------

``signoff run signoff/ulsync.toml --only rtl`` was run on the global-routed
database of run g7 and on the synthesized database of the same RTL, each linked
as the final database in a separate checkout. Both read as run f5 did: 3,163 and
3,243 registers' next states differ, 44 registers of the RTL have no partner,
and six of the netlist have none. The points list names the 44 registers that
only the RTL has, and each is a register bit that synthesis removes as
redundant:

- the sign bit of a product register that the product never needs
  (``coarse.real_low[a][18]``, ``imag_low``, ``shared_low``, and bit 21 of the
  combiner's), which synthesis merges with the bit below it;
- copies of one value in two registers, such as ``fit.scheduler.result_bank``
  and ``result_user`` against their fields in ``result_data``, and
  ``ingress.grid_position`` against ``lookup_position``;
- constant and duplicate low or high bits (``coarse.current_difference[a][0]``,
  ``fit.lanes[l].lane.rotation_negative_sum[a][0]``,
  ``fit.scheduler.first_tone[9]``, ``ingress.ref_rd_addr[7]`` and others).

Such a bit is state of its own in the RTL and not in the netlist, so the check
finds no partner for it, and every register that reads it (the 2,268
result-table entries through the enable that ``result_bank`` and
``result_user`` drive, ``fit.combiner.previous`` and the rest) then differs.
``equiv``, which compares two netlists, and the gate-level simulations, which
start from reset, are not affected. The cause lies in the RTL, which holds
these registers wider or twice. The fix is an RTL change that holds each value
once, at its needed width. That change is not in the RTL of this pass and has
not been run through the bench, the rtl check or the flow.

Not run
-------

Extraction, the own checks on routes (clock report, wire capacitance, slack
correlation and stage margins), the hand-off views and the whole sign-off run
were not reached in this pass.
