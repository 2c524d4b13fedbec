# ULSYNC

ULSYNC is the uplink OFDMA trigger-response synchronizer of a 40 MHz Wi-Fi 6
access point. It sits behind the radio's common FFT and, for each of up to 18
users of a 484-tone HE trigger-based response, estimates the timing offset and
the residual CFO from the two 4x HE-LTF symbols received on two antennas. It is
one flat block, `ulsync`, on IHP SG13G2, clocked at 133 MHz (`clk_core`), with an
AHB-Lite register port on a 100 MHz fabric clock (`clk_fab`), eight 256x48 LTF
buffers and one 256x32 reference store.

The block is **not signed off**. The RTL was frozen at commit 04b6c82 with the
outline 2,736.72 x 1,368.36 µm, fixed in the floorplan script, and changed once
since, at commit cb96c56, for the setup misses of the third pass (specification,
section Changes after the freeze). The changed RTL has been placed (runs p14 and
p15) but not yet routed, so the layout figures below are those of the frozen
RTL. The third pass
(`runs/third_pass.rst`) rebuilt the block
from a clean checkout to the GDS in 2 h 48 min of stages and ran the own checks
and the whole sign-off run on it in both modes at every corner (runs p12 to f3).
Routing, LVS, the kit's main DRC rules, gate-level simulation, `rtl`, `equiv`,
crossings, power and IR drop pass there. Setup misses by 1.518 ns at the slow
corner, hold by up to 44 ps, and slew, capacitance, antenna and clock-tree
figures miss too. Every check that is not met stands in `signoff/pending` with
its figure. The flat block has one level, so flat timing across a hierarchy does
not apply. A stage that repairs the routed block on its own extraction
(`make eco`, `runs/routed_repair.rst`) ran to the end once (run e4), but its
rerouting cut the clock port net and moved the trunk's arrivals, so it is not yet
in the chain to the final views and run f3 stays the state of record.

![Routed layout of run f3](runs/third_pass.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion of an 18-user response (26-tone RUs) | at most 3,000 cycles | 2,537 cycles | `signoff run --only bench`, `test=workload` |
| Bench runs on RTL | all pass, at most 12, under 40 s | 10 of 10 pass, about 45 s with the build | same |
| Coverage of lines and branches | 90% | passed | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 on RTL cb96c56 (three survivors, see below) | `signoff run --only mutants` |
| Starting utilization | 52% | 52.01% on RTL cb96c56 (51.88% on the frozen RTL, run p8; die 2,736.72 x 1,368.36 µm) | `make check-utilization`, run p15 |
| Placed setup WNS, slow corner, `func` | no worse than -0.376 ns (5% of 7.518 ns) | +0.23 ns, TNS 0.00 ns on RTL cb96c56 (-0.45 ns on the frozen RTL, run p11) | `make place`, runs p15 and p16 |
| Core clock insertion delay, skew (slow corner) | 2.7 ns, 0.6 ns | not met: 2.924 ns, 0.715 ns extracted (2.248 ns, 0.279 ns on the tree's own estimate in run c1) | `make clock-report`, run f3 |
| Setup and hold, both modes, 5% OCV | no violation | not met: `func` setup -1.518 ns (slow), hold -0.044 ns (fast); `shift` hold -0.044 ns (fast) | whole `signoff` run on f3 |
| Static IR drop | 3% per rail | 0.080% (VSS), 0.062% (VDD), with ideal supplies on the TopMetal1 pins | whole `signoff` run on f3 |
| Pre-route against extracted wire capacitance, Metal2 to TopMetal1 | within 10% | not met on Metal2: -13.8%; Metal3 +0.1%, Metal4 -9.0%, Metal5 +2.8%, TopMetal1 -6.6% with the fitted layer RC | `make check-wire-cap`, run f3 |
| Post-global-route slack, 500 worst endpoints, against sign-off | within 200 ps | not met: 570 ps worst, 217 ps at the 95th percentile | `make check-slack`, run f3 |
| Synthesized cells (`LANES = 2`) | about 31,000 (estimate), ceiling 62,000 x 1.5 | 146,512 cells, 11,318 flip-flops on RTL cb96c56 (142,774 and 11,301 on the frozen RTL, run p10) | `make synth`, run p15 |

Figures come from RTL commit 04b6c82 unless they name cb96c56. Each names its run, and the records in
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
| `make cts`, `make grt`, `make route`, `make final` | Clock trees, global route, detailed route, and fill with the final database, DEF, netlist and GDS; each stage saves its database under `build/` and reruns only when its inputs' content changes |
| `make eco` | Repair stage on the extracted detailed routes, into `build/eco` (not yet used by `make final`, see open items) |
| `make signoff` | The whole flow to the GDS, the own checks below and the whole `signoff` run on `SIGNOFF_CORES` cores, 8 by default (`scripts/signoff.sh`); about 3 h 35 min from a clean checkout (run f3). Its `--record` writes `runs/signoff.csv` |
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

- Setup misses by 1.518 ns at the slow corner (720 endpoints, run f3). The worst
  path is the coarse estimator's step sum, where 0.51 ns of the loss is skew
  between two taps and 1.04 ns is one `xnor2_1` driving 99.5 fF. The CORDIC's
  rotation step, the lanes' shared product and the register read mux follow. A
  trial RTL change to the CORDIC and the step sum gained 0.7 ns at placement but
  nothing at global route, where other paths took over, so it is not in the RTL.
  A second trial (run p13), with carry-save sums in the coarse estimator and
  copies of late control registers, left only the CORDIC's double
  micro-rotation negative at placement (-0.56 ns). With parallel prefix adders
  in the CORDIC as well placement reads +0.26 ns (run p14), bit-exact at 2,537
  cycles, and these changes are now in the RTL (cb96c56; +0.23 ns in run p15). Whether they hold after
  the tree, routing and extraction is not measured yet.
- The taps are balanced on placement estimates, and the routed trunk does not
  follow them. On the extracted routes the slow corner's insertion delay is
  2.924 ns and skew 0.715 ns (limits 2.7 and 0.6), and one clock pin has 220 ps
  of slew at typical (limit 150). The tap means spread over 2.264 to 2.959 ns,
  and one trunk net, `clock_trunk_2_2_net`, carries 306 fF where a reroute gave
  186 fF (run f3 against run f4).
- The repair stage on the extracted routes (`make eco`) is not in the chain to
  the final views. In run e4 its detailed routing rerouted trunk nets that it
  never touched, moving the taps it had just balanced, and cut `clk_core` at the
  port pin, which the final stage's extraction then stopped on. Its repairs time
  every changed net without its wire, so its slew buffers and hold repair were
  misjudged: own extraction of f4 reads setup -3.088 ns and hold -0.29 ns.
- Hold misses by up to 44 ps at the fast corner on SRAM data inputs and fit-lane
  scan inputs (43 endpoints in `func`, 38 in `shift`).
- 79 pins exceed the slew limit and 38 the capacitance limit at the slow corner
  (run f3), on long nets that the repairs at global route left.
- 84 nets break the antenna ratio on the detailed routes, though the repair on
  the global routes left none (run g3).
- Global routing now clears its overflow in one round with reserves of 0.3, 0.15
  and 0.05 (run g3, 2,351 s with repair), but detailed routing takes 5,289 s,
  most of it on Metal2 markers.
- The layer capacitance of the estimates is within 10% of extraction on every
  layer but Metal2 (-13.8%). Global-route slack differs from sign-off by up to
  570 ps, and the stage margins are below the measured slack loss.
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
