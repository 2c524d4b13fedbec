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
each register value is held once (RTL 066fa75). The state of record is run f11
of the thirteenth pass (`runs/twelfth_pass.rst`, section Thirteenth pass):
`make route` and then `make signoff` from a clean checkout of commit 5d94c01,
RTL 066fa75, through every stage and two kept rounds of the repair stage to the
GDS and the views, with the own checks and the whole sign-off run recorded in
both modes at every corner (about 122 minutes). The sign-off run ends
`SIGNOFF FAIL` with 25 checks passing, `rtl`, `equiv`, `gatesim`, `lvs`, `drc`,
`ir` and `routing` among them, and `antenna` and `clocks` failing
only because their pending rows name nothing that fails. Two items stay open:
setup misses by 0.199 ns at the slow corner on one endpoint in the angle unit,
and one repair buffer drives 325.8 fF against 300 fF. No net breaks the antenna
ratio, and no clock pin has over 150 ps of slew at typical. The clock's
insertion delay and skew are within the specification at every corner (2.488 ns
and 0.475 ns at slow). The layer RC lies within 2.9% of the extraction on every
layer from Metal2 to TopMetal1. Global-route slack still differs from sign-off
by up to 768 ps, and placement and global route lose 26 and 34 ps more than
their margins. Each miss stands in `signoff/pending` with its figure. The flat
block has one level, so flat timing across a hierarchy does not apply.

The integration notes (*ULSYNC interface*, section Integration notes) carry the
figures of run f10 of the twelfth pass (commit cbebf4c), the detailed route
without a kept repair round, whose sign-off read -0.337 ns, 103 antenna nets and
six clock pins over the limit. No release run has been made. Earlier passes are
recorded in `runs/`: the seventh pass found 246 unclocked lane registers with
`equiv`, and the eighth pass's detailed routing stalled over the LTF buffer
array, where the global router had laid TopMetal1 across the SRAMs at twice the
density that its tracks allow (`runs/eighth_pass.rst`, trial T10).

![Routed layout of run f11](runs/thirteenth_pass.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion of an 18-user response (26-tone RUs) | at most 3,000 cycles | 2,537 cycles | `signoff run`, `test=workload`, run f11 |
| Bench runs on RTL | all pass, at most 12, under 40 s | 10 of 10 pass | `signoff run`, run f11 |
| Coverage of lines and branches | 90% | 99.33% of lines, 98.94% of branches | `signoff run`, run f11 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (three survivors, see below) | `signoff run`, run f11 |
| Starting utilization | 52% | 52.41% on RTL 066fa75; die 2,736.72 x 1,368.36 µm | `make check-utilization`, run f11 |
| Placed setup WNS, slow corner, `func` | no worse than -0.376 ns (5% of 7.518 ns) | +0.06 ns, TNS 0 | `make place`, run p30 |
| Core clock insertion delay, skew (slow corner) | 2.7 ns, 0.6 ns | 2.488 ns, 0.475 ns extracted; typical 1.607 and 0.282 ns, fast 1.141 and 0.198 ns | `make clock-report`, run f11 |
| Setup and hold, both modes, 5% OCV | no violation | setup not met: `func` -0.199 ns at the slow corner, 1 endpoint; hold met in both modes at every corner (+0.032 ns) | `signoff run`, run f11 |
| Static IR drop | 3% per rail | 0.083% on VDD, 0.093% on VSS, with ideal supplies on the TopMetal1 pins | `signoff run`, run f11 |
| Pre-route against extracted wire capacitance, Metal2 to TopMetal1 | within 10% | met: Metal2 -0.5%, Metal3 +0.9%, Metal4 -2.4%, Metal5 +0.5%, TopMetal1 +2.9% (3.77 against 3.67 pF) | `make check-wire-cap`, run f11 |
| Post-global-route slack, 500 worst endpoints, against sign-off | within 200 ps | not met: 768 ps worst, 455 ps at the 95th percentile, mean 181 ps | `make check-slack`, run f11 |
| Synthesized cells (`LANES = 2`) | about 31,000 (estimate), ceiling 62,000 x 1.5 | 148,744 cells, 11,306 flip-flops on RTL 066fa75 | `make synth`, run f7 |

Figures come from run f11 (RTL 066fa75, flow commit 5d94c01) unless they name another run. Each names its run, and the records in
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
| `make signoff` | The whole flow to the GDS, the own checks below and the whole `signoff` run on `SIGNOFF_CORES` cores, 8 by default (`scripts/signoff.sh`); about 122 minutes from a clean checkout with two repair rounds (run f11), 93 minutes when no round is kept (run f10). If the flow to the final database fails, the later steps are reported as not run. Its `--record` writes `runs/signoff.csv` |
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

- Setup misses by 0.199 ns at the slow corner in run f11 on one endpoint, the
  angle unit's iteration from `exponent[0]` to `x[15]`, whose last stage is an
  `o21ai_1` driving 84 fF of routed wire in 1.13 ns (1.29 ns of slew). The kit
  has no larger `o21ai`. The repair stage's slew repair works to half the limit
  (1.25 ns) and left that net in its round 2, for a reason not traced.
- `electrical` fails on one pin in run f11: `fanout31008`, a `buf_1` that the
  repair stage's round 2 inserted on its Steiner estimate, drives 325.8 fF at
  the slow corner (limit 300 fF). The round's own extraction named it, and no
  later round ran. In run f9 a scan register drove 339 fF on a route that
  detours round two LTF buffers. The repair stage now gives such a register the
  scan map's larger size, which f11 did not need.
- Any detailed routing of a routed database rewires every net, 91,607 on run
  r9's routes. Where the router keeps a wire of the trunk's double-width rule,
  it writes some of its segments as single points, which cut `clk_core` at its
  port pin and 38 trunk and feed nets (trials A1 and W2). `design_is_routed`
  does not see this, and the repair stage's check of each round's extraction
  does. The stage destroys those nets' wires before each route, which left
  no open net on r9 (trial W1) and in every round since. The cause inside the
  router is not traced.
- Global-route slack differs from sign-off by up to 768 ps (95th percentile
  455 ps, run f11), against 200 ps. On run f10's worst paths the estimate gives
  the slowest nets 30 to 110% more load than the extraction, although every
  layer's total is within 3.4%, and the clock 180 to 270 ps more delay
  (`runs/twelfth_pass.rst`). Four settings of the estimates have been run
  through a whole pass without meeting the target (`runs/correlation.rst`).
- In run f11, placement loses 476 ps and global route 234 ps at the 95th
  percentile, against margins of 0.45 and 0.20 ns; the tree loses 278 ps
  against 0.35 ns. Run f10 met all three. The cause has not been traced.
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
