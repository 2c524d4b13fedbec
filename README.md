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
(specification, section Changes after the freeze) for setup misses, so that each
register value is held once, and at commit e16f7e8 for two functional faults: a
result written after STREAM_EN was set could be lost when the FIFO was full, and
a response without users that ended in the cycle after its bind freed its bank
late. The state of record is run f12 of the fourteenth pass
(`runs/fourteenth_pass.rst`): `make route` and then `make signoff` from a clean
checkout, RTL e16f7e8, stages to detailed route from commit e16f7e8 and the
repair stage, final stage and checks from commit 32c0758, through every stage to
the GDS and the views, with the own checks and the whole sign-off run recorded in
both modes at every corner (148 minutes from detailed route). The repair stage's
only round met setup and left one antenna net, but broke hold at the fast corner
(-0.048 ns) and was not kept, so f12 carries the detailed routes of r14. The
sign-off run ends `SIGNOFF FAIL` with 25 checks passing, `rtl`, `equiv`,
`gatesim`, `lvs`, `drc`, `ir`, `power` and `routing` among them. Open: setup
misses by 0.017 ns at the slow corner on one endpoint (the register read
multiplexer), 104 nets break the antenna ratio, one scan register drives
373.6 fF against 300 fF, and 5 clock pins have up to 163 ps of slew at typical
against 150 ps. Hold is met (+0.043 ns). The clock's insertion delay and skew are
within the specification at every corner (2.624 ns and 0.510 ns at slow). The
layer RC lies within 7.4% of the extraction on every layer from Metal2 to
TopMetal1, and every stage loses less than its margin. Global-route slack still
differs from sign-off by up to 805 ps. Each miss stands in `signoff/pending` with
its figure, keyed to the items it names; with those rows, `signoff run --only
antenna,clocks,electrical,slack` on f12's database reports the four checks OPEN
(run pk). The flat block has one level, so flat
timing across a hierarchy does not apply.

The integration notes (*ULSYNC interface*, section Integration notes) carry the
figures of run f10 of the twelfth pass (commit cbebf4c), the detailed route
without a kept repair round, whose sign-off read -0.337 ns, 103 antenna nets and
six clock pins over the limit. No release run has been made. Earlier passes are
recorded in `runs/`: the seventh pass found 246 unclocked lane registers with
`equiv`, and the eighth pass's detailed routing stalled over the LTF buffer
array, where the global router had laid TopMetal1 across the SRAMs at twice the
density that its tracks allow (`runs/eighth_pass.rst`, trial T10).

![Routed layout of run f12](runs/fourteenth_pass.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion of an 18-user response (26-tone RUs) | at most 3,000 cycles | 2,554 cycles on RTL e16f7e8 | `signoff run`, `test=workload`, run f12 |
| Bench runs on RTL | all pass, at most 12, under 40 s | 12 of 12 pass | `signoff run`, run f12 |
| Coverage of lines and branches | 90% | 99.33% of lines, 98.94% of branches | `signoff run`, run f12 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (three survivors, see below) | `signoff run`, run f12 |
| Starting utilization | 52% | 52.45% on RTL e16f7e8; die 2,736.72 x 1,368.36 µm | `make check-utilization`, run f12 |
| Placed setup WNS, slow corner, `func` | no worse than -0.376 ns (5% of 7.518 ns) | +0.46 ns, TNS 0 | `make place`, run p31 |
| Core clock insertion delay, skew (slow corner) | 2.7 ns, 0.6 ns | 2.624 ns, 0.510 ns extracted; typical 1.726 and 0.330 ns, fast 1.216 and 0.220 ns | `make clock-report`, run f12 |
| Setup and hold, both modes, 5% OCV | no violation | setup not met: `func` -0.017 ns at the slow corner, 1 endpoint; hold met in both modes at every corner (+0.043 ns) | `signoff run`, run f12 |
| Static IR drop | 3% per rail | 0.113% on VDD, 0.082% on VSS, with ideal supplies on the TopMetal1 pins | `signoff run`, run f12 |
| Pre-route against extracted wire capacitance, Metal2 to TopMetal1 | within 10% | met: Metal2 -0.1%, Metal3 -0.6%, Metal4 -3.1%, Metal5 -2.3%, TopMetal1 -7.4% (2.56 against 2.76 pF) | `make check-wire-cap`, run f12 |
| Post-global-route slack, 500 worst endpoints, against sign-off | within 200 ps | not met: 805 ps worst, 415 ps at the 95th percentile, mean 163 ps | `make check-slack`, run f12 |
| Synthesized cells (`LANES = 2`) | about 31,000 (estimate), ceiling 62,000 x 1.5 | 148,683 cells, 11,305 flip-flops on RTL e16f7e8 | `make synth`, run f12 |

Figures come from run f12 (RTL e16f7e8, flow commit 32c0758) unless they name another run. Each names its run, and the records in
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
| `make eco` | Repair stage on the extracted detailed routes, into `build/eco`, which `make final` reads. Each round buffers clock sinks with a slow edge, sizes up the driver of each net that the last extraction names over a slew or capacitance limit, repairs slew to half the limit, setup (with the chains of three or more rebuffering cells taken out again) and hold on the last extraction, routes the block again with up to two antenna passes, and is extracted, checked for opens and timed in a session of its own. A round is kept if it keeps hold and gains setup, or leaves fewer antenna nets for at most 50 ps of setup; a further round runs while the kept one misses setup or hold or leaves antenna nets or pins over a limit, at most three, at the route stage's twelve threads |
| `make signoff` | The whole flow to the GDS, the own checks below and the whole `signoff` run on `SIGNOFF_CORES` cores, 8 by default (`scripts/signoff.sh`); about 122 minutes from a clean checkout with two repair rounds (run f11), 93 minutes when no round is kept (run f10), on a faster machine than that of run f12, whose stages to detailed route took 149 minutes and the rest 148. If the flow to the final database fails, the later steps are reported as not run. Its `--record` writes `runs/signoff.csv` |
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
| `python3 scripts/completion_cycles.py` | Completion of one response of each allocation (18 x 26 to 1 x 484 tones) with `LANES` = 2 and 3, on the bench (about 3 min); `--break` corrupts one expected beat |
| `python3 model/channel_study.py` | Estimation accuracy of the reference model over test channels. `--diagnose` adds the pass updates, both passes without rounding and the CFO bound, and `--second-pass two-lag` runs the two-lag second pass |

Each own check prints a PASS or FAIL line per item and fails on a missing input,
and each has an option that feeds it a bad input (`--break`, `--drop-reset`,
`CHECK_DB`, `UTILIZATION_DB`, `ROLES_SWAP`, `ABSTRACT_LEF`, `STANDALONE_SDC`, `VIEWS_LIB`). The `--break` of the clock gating check ties the
lane clock gate's enable to 1 in a copy of the RTL under `build/`.

## Open items

- Setup misses by 0.017 ns at the slow corner in run f12 on one endpoint, from
  `registers.result_select[1][4]` to `registers.core_rdata[8]`. The repair
  stage's round 1 met setup (+0.008 ns) but broke hold at the fast corner
  (-0.048 ns inside fit lane 0, whose capture clock arrived 277 ps after the
  launch on the rerouted trunks) and was not kept.
- 104 nets break the antenna ratio in run f12 (up to 407.45 on Metal3). They are
  the detailed route's own, which the dropped round 1 took to 1.
- `electrical` fails on one pin in run f12: the scan register
  `ingress.cal_x0[20]` drives 373.6 fF at the slow corner (limit 300 fF). The
  repair stage sizes up the driver of each pin that the last extraction names,
  and round 1 did so, but the round was not kept. Eight nets of the placement
  stage's buffers and one synthesized gate have more than 8 loads in the
  stage's own report (up to 21, from global route on); the sign-off's
  `electrical` check does not list them.
- 5 clock pins have up to 163.01 ps of slew at typical in run f12
  (`fit.angle_unit.x[7]`), against 150 ps.
- The repair stage's incremental global route stopped with GRT-0703 after its
  setup repair in four starts of run e5 (`runs/fourteenth_pass.rst`). The stage
  now routes the whole block globally after each round's repairs, and its
  detailed route then took 1,091 s. The cause inside the router is not found.
- Any detailed routing of a routed database rewires every net, 91,607 on run
  r9's routes. Where the router keeps a wire of the trunk's double-width rule,
  it writes some of its segments as single points, which cut `clk_core` at its
  port pin and 38 trunk and feed nets (trials A1 and W2). `design_is_routed`
  does not see this, and the repair stage's check of each round's extraction
  does. The stage destroys those nets' wires before each route, which left
  no open net on r9 (trial W1) and in every round since. The cause inside the
  router is not traced.
- Global-route slack differs from sign-off by up to 805 ps (95th percentile
  415 ps, run f12), against 200 ps. On run f10's worst paths the estimate gives
  the slowest nets 30 to 110% more load than the extraction, although every
  layer's total is within 3.4%, and the clock 180 to 270 ps more delay
  (`runs/twelfth_pass.rst`). Four settings of the estimates have been run
  through a whole pass without meeting the target (`runs/correlation.rst`).
- Placement and the tree estimate signal wire with the platform's 2.07 Ω/µm,
  about five times the fitted resistance of Metal2 to Metal5 (0.44 Ω/µm, run
  f7). The capacitance, 0.173 fF/µm, matches the fit.
- The repair rounds reroute the clock trunks without balancing them again: slow
  insertion and skew grew from 2.444 and 0.437 ns (f8) to 2.533 and 0.530 ns
  in f9, within the 2.7 and 0.6 ns of the specification, and in run e5 the
  rerouted trunks broke hold inside a fit lane.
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
