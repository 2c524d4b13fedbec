# ULSYNC

ULSYNC is the uplink OFDMA trigger-response synchronizer of a 40 MHz Wi-Fi 6
access point. It sits behind the radio's common FFT and, for each of up to 18
users of a 484-tone HE trigger-based response, estimates the timing offset and
the residual CFO from the two 4x HE-LTF symbols received on two antennas. It is
one flat block, `ulsync`, on IHP SG13G2, clocked at 133 MHz (`clk_core`), with an
AHB-Lite register port on a 100 MHz fabric clock (`clk_fab`), eight 256x48 LTF
buffers and one 256x32 reference store.

The block is **not signed off**. The RTL was frozen at commit 04b6c82 with the
outline 2,736.72 x 1,368.36 µm, fixed in the floorplan script, and changed since
(specification, section Changes after the freeze) for setup misses and so that
each register value is held once (RTL 066fa75). The state of record is run f10
of the twelfth pass (`runs/twelfth_pass.rst`): `make grt` and then `make signoff`
from a clean checkout of commit cbebf4c, RTL 066fa75, through every stage and
the repair stage to the GDS and the views, with the own checks and the whole
sign-off run recorded in both modes at every corner (93 minutes). The sign-off
run ends `SIGNOFF FAIL` with 25 checks passing, `rtl`, `equiv`, `gatesim`, `lvs`,
`drc`, `ir` and `routing` among them, and `electrical` failing only because its
pending row names nothing that fails. Open are setup (-0.337 ns at the slow
corner on 5 endpoints in the angle unit), 103 antenna nets and six register
clock pins with up to 232 ps of slew at typical. The repair stage's round,
which took the antenna nets to 4 and would have buffered those clock pins, lost
21 ps of setup and was not kept. The run before it, f9 of the eleventh pass
(`runs/eleventh_pass.rst`, commit 03aa0c1), kept two rounds and read -0.206 ns,
0 antenna nets and no clock pin over the limit, with one register driving
339 fF. The clock's insertion delay and skew are within the specification at
every corner (2.482 ns and 0.487 ns at slow on f10). The layer RC lies within
3.4% of the extraction on every layer from Metal2 to TopMetal1, and every
stage's slack loss is within its margin, but global-route slack still differs
from sign-off by up to 769 ps. Each miss stands in `signoff/pending` with its
figure. The flat block has one level, so flat timing across a hierarchy does not
apply.

Since f10, the repair stage buffers in its setup repair and removes the chains
of three or more rebuffering cells, as placement does, sizes up a scan register
whose extracted load breaks the limit, and keeps a round that leaves fewer
antenna nets for at most 50 ps of setup (commit 5d94c01). On f10's routes that
stage's round 1 read -0.206 ns with 2 antenna nets (trial E10). No whole run has
been made with it. Earlier passes are recorded in `runs/`: the seventh pass
found 246 unclocked lane registers with `equiv`, and the eighth pass's detailed
routing stalled over the LTF buffer array, where the global router had laid
TopMetal1 across the SRAMs at twice the density that its tracks allow
(`runs/eighth_pass.rst`, trial T10).

![Routed layout of run f10](runs/twelfth_pass.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion of an 18-user response (26-tone RUs) | at most 3,000 cycles | 2,537 cycles | `signoff run`, `test=workload`, run f10 |
| Bench runs on RTL | all pass, at most 12, under 40 s | 10 of 10 pass | `signoff run`, run f10 |
| Coverage of lines and branches | 90% | 99.33% of lines, 98.94% of branches | `signoff run`, run f10 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (three survivors, see below) | `signoff run`, run f10 |
| Starting utilization | 52% | 52.41% on RTL 066fa75; die 2,736.72 x 1,368.36 µm | `make check-utilization`, run f10 |
| Placed setup WNS, slow corner, `func` | no worse than -0.376 ns (5% of 7.518 ns) | +0.06 ns, TNS 0 | `make place`, run p29 |
| Core clock insertion delay, skew (slow corner) | 2.7 ns, 0.6 ns | 2.482 ns, 0.487 ns extracted; typical 1.603 and 0.294 ns, fast 1.133 and 0.204 ns | `make clock-report`, run f10 |
| Setup and hold, both modes, 5% OCV | no violation | setup not met: `func` -0.337 ns at the slow corner, 5 endpoints (-0.206 ns in run f9); hold met in both modes at every corner (+0.017 ns) | `signoff run`, run f10 |
| Static IR drop | 3% per rail | 0.082% on VDD, 0.093% on VSS, with ideal supplies on the TopMetal1 pins | `signoff run`, run f10 |
| Pre-route against extracted wire capacitance, Metal2 to TopMetal1 | within 10% | met: Metal2 +0.5%, Metal3 -0.1%, Metal4 -3.2%, Metal5 -1.6%, TopMetal1 +3.4% (2.62 against 2.54 pF) | `make check-wire-cap`, run f10 |
| Post-global-route slack, 500 worst endpoints, against sign-off | within 200 ps | not met: 769 ps worst, 439 ps at the 95th percentile, mean 175 ps | `make check-slack`, run f10 |
| Synthesized cells (`LANES = 2`) | about 31,000 (estimate), ceiling 62,000 x 1.5 | 148,744 cells, 11,306 flip-flops on RTL 066fa75 | `make synth`, run f7 |

Figures come from run f10 (RTL 066fa75, flow commit cbebf4c) unless they name another run. Each names its run, and the records in
`runs/` say which flow made it. The cell count is more than twice the
plan's estimate. The result tables, allocation tables and coarse sums that the
architecture keeps in flip-flops (11,301 scan registers), and 29 real multipliers
without a full-adder cell in the kit, make up most of it. `LANES = 2` is the count
nearest the estimate (`LANES = 3` gave 79,656 logic cells in run s2).

## Using the repository

You need the installed sign-off command `signoff` (version 1.6d), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, four-state reset check, lane clock gating check, `signoff` on the RTL, bench, coverage and mutants, the flow through global placement and scan stitching (`make gpl`), the floorplan, scan and utilization checks, and `signoff --early` on the globally placed database |
| `make flow` | Synthesis, technology set-up, floorplan, power grid and placement |
| `make gpl`, `make place` | Global placement, pin placement and scan stitching into `build/gpl`, then repair and legalization from there into `build/place` |
| `make cts`, `make grt`, `make route`, `make final` | Clock trees, global route, detailed route, and fill with the final database, DEF, netlist and GDS; each stage saves its database under `build/` and reruns only when its inputs' content changes. The stages run at pinned thread counts: four up to placement, eight for the tree, global route and final stage, and twelve for detailed routing |
| `make eco` | Repair stage on the extracted detailed routes, into `build/eco`, which `make final` reads. Each round buffers clock sinks with a slow edge, sizes up scan registers over the capacitance limit, repairs slew to half the limit, setup (with the chains of three or more rebuffering cells taken out again) and hold on the last extraction, routes the block again with up to two antenna passes, and is extracted, checked for opens and timed in a session of its own. A round is kept if it keeps hold and gains setup, or leaves fewer antenna nets for at most 50 ps of setup; at most two rounds, at the route stage's twelve threads |
| `make signoff` | The whole flow to the GDS, the own checks below and the whole `signoff` run on `SIGNOFF_CORES` cores, 8 by default (`scripts/signoff.sh`); 93 minutes from a clean checkout with the repair stage when no round is kept (run f10), 146 minutes with two rounds (run f9). If the flow to the final database fails, the later steps are reported as not run. Its `--record` writes `runs/signoff.csv` |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets; `CHECKED_STAGE=gpl` holds the globally placed one, whose cells in the macro halos are not judged before legalization |
| `make check-utilization` | Starting utilization of the floorplan against 52% |
| `make clock-report` | Core clock insertion delay and skew at every corner |
| `make check-roles` | The routed block uses cells only from the flow's role lists |
| `make check-wire-cap`, `make check-slack` | Per-layer wire capacitance against OpenRCX; post-global-route slack against extracted sign-off and per-stage slack loss |
| `make views` | Hand-off views of the final stage in `build/views`: GDS, netlist, abstract LEF (checked against the database), SPEF and a Liberty model at the slow, typical and fast corners, and each mode's SDC at each corner with its port budgets resolved to numbers. `FINAL_DIR` can name another build's final folder |
| `make check-views` | Each Liberty model against the block's own timing at its corner, by port group |
| `python3 scripts/scan_shift.py build/final/ulsync.v` | Shifts a pattern through the eight scan chains of a netlist |
| `python3 scripts/xprop_check.py` | Four-state simulation: no control output unknown after reset |
| `python3 scripts/clock_gating_check.py` | Runs every bench run on the RTL with a monitor in each fit lane, and fails on a lane clock edge after a cycle in which the lane has no work (about 3 min) |
| `make synth LANES=3` | Synthesis with another lane count, into build/lanes3 |
| `python3 model/channel_study.py` | Estimation accuracy of the reference model over test channels. `--diagnose` adds the pass updates, both passes without rounding and the CFO bound, and `--second-pass two-lag` runs the two-lag second pass |

Each own check prints a PASS or FAIL line per item and fails on a missing input,
and each has an option that feeds it a bad input (`--break`, `--drop-reset`,
`CHECK_DB`, `UTILIZATION_DB`, `ROLES_SWAP`, `ABSTRACT_LEF`, `STANDALONE_SDC`, `VIEWS_LIB`). The `--break` of the clock gating check ties the
lane clock gate's enable to 1 in a copy of the RTL under `build/`.

## Open items

- Setup misses by 0.337 ns at the slow corner in run f10 (5 endpoints, TNS
  -0.588 ns), on the angle unit's iteration to `x[15]`, whose last stage is an
  `o21ai_1` driving 84 fF of routed wire in 1.13 ns. The kit has no larger `o21ai`.
  With two repair rounds, run f9 read -0.206 ns on the same path. The repair
  stage's setup repair now buffers and takes chains of rebuffering cells out
  again; on f10's routes its round 1 read -0.206 ns (trial E10). No whole run
  has been made with it.
- 103 nets break the antenna ratio on the detailed routes of run f10 (up to 432
  on Metal3), though the repair on the global routes left none. On the global
  routes r9's 89 such nets reached a median 0.35 of the limit (trial N1), so they
  are repaired on the detailed routes. The repair stage's round 1 left 4 in f10,
  but lost 21 ps of setup and was not kept under the rule of that commit; run
  f9's two rounds left none. The stage now keeps such a round.
- Six register clock pins have up to 232 ps of slew at typical in run f10
  (limit 150 ps), the worst at `fit.angle_unit.y[7]`. The repair stage buffers
  them in its round 1, which f10 did not keep; f9 had none.
- In run f9, `buffers.capture[0][136]` drove 339 fF (limit 300 fF) on a route
  that detours round the west edge of two LTF buffers. The resizer did not see
  the detour on its Steiner estimate and may not size the register, a scan
  flip-flop on the don't-use list. The repair stage now gives such a register
  the scan map's larger size (600 fF). f10's route has no such net.
- Any detailed routing of a routed database rewires every net, 91,607 on run
  r9's routes. Where the router keeps a wire of the trunk's double-width rule,
  it writes some of its segments as single points, which cut `clk_core` at its
  port pin and 38 trunk and feed nets (trials A1 and W2). `design_is_routed`
  does not see this, and the repair stage's check of each round's extraction
  does. The stage destroys those nets' wires before each route, which left
  no open net on r9 (trial W1) and in every round since. The cause inside the
  router is not traced.
- Global-route slack differs from sign-off by up to 769 ps (95th percentile
  439 ps, run f10), against 200 ps. On the worst paths the estimate gives the
  slowest nets 30 to 110% more load than the extraction, although every layer's
  total is within 3.4%, and the clock 180 to 270 ps more delay
  (`runs/twelfth_pass.rst`). Every stage's 95th-percentile loss is within its
  margin on f9 and f10 (443, 295 and 184 ps against 0.45, 0.35 and 0.20 ns on
  f10).
- Placement and the tree estimate signal wire with the platform's 2.07 Ω/µm,
  about five times the fitted resistance of Metal2 to Metal5 (0.44 Ω/µm, run
  f7). The capacitance, 0.173 fF/µm, matches the fit.
- The repair rounds reroute the clock trunks without balancing them again: slow
  insertion and skew grew from 2.444 and 0.437 ns (f8) to 2.533 and 0.530 ns
  in f9, within the 2.7 and 0.6 ns of the specification.
- The global-route stage's setup repair strings `buf_1` cells in series on
  long nets in the angle unit (twelve cells in run g12). Removing a chain on the
  global routes made the joined net return at 111 fF and another path worse
  (trial K17).
- The Liberty models of the hand-off views carry no OCV derate, because
  `write_timing_model` leaves it out. On run f3's database their setup and hold
  are up to 0.27 ns optimistic at the slow corner (run v1, `runs/views.rst`), and
  *ULSYNC interface*, section Integration notes, says what the instantiating
  level must add.
- The kit's extra DRC rules are left out, as the release run leaves them out for
  over 10,000 cells; density is not checked.
- The second fit pass gives no measurable gain over the first, because it
  measures again the residual that pass 1 has removed, and the CFO of pass 1 is
  already at its bound. A two-lag second pass in the reference model refines
  timing in 14 of 33 study cells but is not in the RTL (specification, section
  Cause, and a two-lag second pass, and row 17 of the design review).
- Three mutants survive: `coarse.rounded_valid` without its reset, the fit
  scheduler's `prepare_trigger` stuck at 1, and, since RTL cb96c56, a fit lane's
  clock-gate enable stuck at 1. None changes any port: the first only matters
  for a reset pulse between two clock edges in scan mode, after which the bank's
  sums are cleared at the next bind, the second only reloads the coarse-sum read
  address while it is already idle, and the third only lets the lane's clock run
  while the lane has no work. The signoff bench may not look inside the design,
  so no bench run can catch the third. `scripts/clock_gating_check.py` covers it
  on the RTL instead: it binds a monitor into each lane, runs the ten bench runs
  and fails on every run when the enable is tied to 1 (`--break`). The gate-level
  netlists are flat and are not checked this way.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface and integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench |
| `model/` | Bit-exact reference model, case generator, channel study |
| `tests/cases/` | Test vectors written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Technology set-up generator, synthesis settings and the OpenROAD stages |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Run table, run records and layout pictures |
