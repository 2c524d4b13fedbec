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
(specification, section Changes after the freeze): for setup misses at commits
cb96c56 and 8ea2b50, and at commit 066fa75 so that each register value is held
once, which lets the `rtl` check pair every register (11,332 of 11,332 proved on
the synthesized netlist, trial K12). The state of record is run f5 of the fourth
pass (`runs/fourth_pass.rst`): RTL cb96c56 taken from a clean checkout through
the third pass's flow (commit 13977db) to the GDS, with the own checks and the
whole sign-off run in both modes at every corner. Routing, LVS, the kit's main
DRC rules, gate-level simulation, `equiv`, crossings, hold, power and IR drop
pass there. Setup misses by 1.609 ns at the slow corner, slew, capacitance,
antenna and clock-tree figures miss too, and the `rtl` check fails on registers
that it cannot pair (see open items). Every check that is not met stands in
`signoff/pending` with its figure. The flat block has one level, so flat timing
across a hierarchy does not apply. The repair stage on the extracted routes
(`make eco`) is not yet in the chain to the final views.

No later pass has reached the final database through `make`. The fifth pass (commit c6cc98c,
`runs/fifth_pass.rst`) ended in detailed routing with 431 markers below the
north pin channel, and the sixth (`runs/sixth_pass.rst`, commit 034e104, RTL
066fa75) was stopped in detailed routing. The seventh pass
(`runs/seventh_pass.rst`), `make signoff` from a clean checkout of commit
6e59778, found with the `equiv` check that the trees since commit 034e104 left
246 lane registers without a clock, on a trunk buffer that nothing drove, so the
timing figures of the sixth pass leave out their paths. With the tree fixed
(commit 31db6fe) and a clock gate split at the LTF buffer array (trial K18), its
global route (run g11) read WNS -1.58 ns and missed the stage's bar of -1.5 ns.
Its database was routed by hand as trial r7, outside `make`, to measure the
extraction and the repair stage; trial figures are not of record. The router
reached no marker in 5,814 s at twelve threads. A sign-off run on r7's final
database passes 24 checks, `rtl`, `equiv`, `lvs` and `drc` among them, and
leaves open setup at -1.51 ns (126 endpoints, in the angle unit), one pin over
the slew limit, ten clock pins over 150 ps at typical and 88 antenna nets; the
clock's extracted insertion delay is 3.023 ns at slow with 0.525 ns of skew, and
the fitted layer capacitance lies within 4% of the extraction on Metal2 to
Metal5.

Two changes followed: a soft blockage of 50% density over each pin channel of
the array, which keeps other units' logic out (trial B1: placement +0.12 ns,
first global routes -1.67 ns against -3.30 ns), and a line of its own for each
large gate's trunk where the branches leave the macros (trial K20: the latest
tap, less its removable balancing buffers, 2.678 ns against 3.124 ns on the
first global routes). The eighth pass (`runs/eighth_pass.rst`), `make
signoff` from a clean checkout of commit 1d080ce with both, placed at +0.12 ns
and reached the global routes at WNS -0.38 ns, TNS -1.03 ns, with the taps
balanced to 2.454 to 2.630 ns (run g12). Its detailed routing (run r8) had 687
markers left after nine passes, over the array, where the global router had laid
TopMetal1 across the SRAMs at twice the density that its tracks allow, and was
stopped by the end of the session.

![Routed layout of run f5](runs/fourth_pass.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion of an 18-user response (26-tone RUs) | at most 3,000 cycles | 2,537 cycles | `signoff run --only bench`, `test=workload`, run f5 |
| Bench runs on RTL | all pass, at most 12, under 40 s | 10 of 10 pass, 76 s with the builds at a load near 15 | same |
| Coverage of lines and branches | 90% | passed | `signoff run --only coverage`, run f5 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (three survivors, see below) | `signoff run --only mutants`, run f5, RTL 8ea2b50 and RTL 066fa75 (trial K12) |
| Starting utilization | 52% | 52.01% on RTL cb96c56 (run p18), 52.17% on RTL 8ea2b50 (run p20), 52.41% on RTL 066fa75 (run p23); die 2,736.72 x 1,368.36 µm | `make check-utilization` |
| Placed setup WNS, slow corner, `func` | no worse than -0.376 ns (5% of 7.518 ns) | -0.30 ns, TNS -0.82 ns on RTL 066fa75 (runs p23 and p24) with the fitted, corner-scaled estimates; +0.12 ns with the channel blockage of the current floorplan (trial B1, three threads); RTL 8ea2b50 read +0.26 ns (run p20), RTL cb96c56 -0.65 ns (run p19) | `make place` |
| Core clock insertion delay, skew (slow corner) | 2.7 ns, 0.6 ns | not met: 2.822 ns, 0.627 ns extracted (run f5). No later run of record is extracted: the seventh pass's tree (run c11) is balanced to 3.004 to 3.188 ns on the global routes (run g11); with each large gate's trunk on its own line the latest tap on the first global routes, less its removable balancing buffers, is 2.678 ns (trial K20) | `make clock-report`, run f5; `runs/seventh_pass.rst` |
| Setup and hold, both modes, 5% OCV | no violation | setup not met: `func` -1.609 ns at the slow corner, 366 endpoints; hold met in both modes at every corner | whole `signoff` run on f5 |
| Static IR drop | 3% per rail | passed, with ideal supplies on the TopMetal1 pins | whole `signoff` run on f5 |
| Pre-route against extracted wire capacitance, Metal2 to TopMetal1 | within 10% | not met with the third pass's layer RC: Metal4 -11.8%, TopMetal1 +13.0%; Metal2 -9.8%, Metal3 -3.3%, Metal5 +2.5%. The layer RC now in the flow is fitted to run f3 and not yet measured on a routed run | `make check-wire-cap`, run f5 |
| Post-global-route slack, 500 worst endpoints, against sign-off | within 200 ps | not met: 710 ps worst, 360 ps at the 95th percentile | `make check-slack`, run f5 |
| Synthesized cells (`LANES = 2`) | about 31,000 (estimate), ceiling 62,000 x 1.5 | 146,512 cells, 11,318 flip-flops on RTL cb96c56; 148,140 cells on RTL 8ea2b50 (run p20); 148,744 cells, 11,306 flip-flops on RTL 066fa75 (run p23) | `make synth` |

Figures come from run f5 (RTL cb96c56, flow commit 13977db) unless they name another run. Each names its run, and the records in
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
| `make eco` | Repair stage on the extracted detailed routes, into `build/eco` (not yet used by `make final`, see open items) |
| `make signoff` | The whole flow to the GDS, the own checks below and the whole `signoff` run on `SIGNOFF_CORES` cores, 8 by default (`scripts/signoff.sh`); about 3 h 35 min from a clean checkout (run f3). If the flow to the final database fails, the later steps are reported as not run. Its `--record` writes `runs/signoff.csv` |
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

- Setup misses by 1.609 ns at the slow corner in run f5 (366 endpoints), on the
  CORDIC's angle unit (``exponent`` to ``y``). The same RTL with the fitted,
  corner-scaled estimates missed the global-route bar (run g6, -1.82 ns), where
  one ``o21ai_1`` drives 133 fF in the angle unit and 0.34 ns of tap skew is
  left. The coarse estimator's accumulation, the worst placed path with those
  estimates, is now a pair of prefix adders (RTL 8ea2b50, run p20: +0.26 ns).
  Neither is routed yet.
- The `rtl` check failed on run f5, because 44 register bits that the RTL held
  and synthesis removed found no partner (trial K8). RTL 066fa75 holds each
  value once, and the sign-off run on trial r7's final database (RTL 066fa75)
  proves every item of `rtl`, so its pending row is removed.
- The clock's insertion delay. On the extracted routes of run f5 the slow
  corner reads 2.822 ns with 0.627 ns of skew (limits 2.7 and 0.6), and six clock
  pins have up to 229 ps of slew at typical (limit 150). The flow balances the
  taps again on the global routes, where the latest tap sets the target for all.
  In run g11 that was lane 1's trunk, whose branch across the array's column gap
  the router had detoured over Metal5, and the taps were balanced to 3.004 to
  3.188 ns. With a line of its own for each large gate's trunk (trial K20) and
  the gate of `coarse.previous` split at the array (trial K18), the latest tap
  on the first global routes, less its removable balancing buffers, is 2.678 ns.
  Neither is routed yet.
- The repair stage on the extracted routes (`make eco`) is not in the chain to
  the final views. In run e4 its detailed routing rerouted trunk nets that it
  never touched and cut `clk_core` at the port pin, and its repairs timed every
  changed net without its wire. The stage now times changed nets on the fitted
  placement estimate while the others keep their extraction (trial E3), and it
  stops if its routing rewrites an untouched clock or port net. On trial r7's
  routes (trial E5) the router rewrote the wire of every one of the 93,345 nets
  that the stage had not changed, 5,277 of them clock or port nets, and the
  stage stopped there. It has to be rebuilt as rounds of repair, routing of the
  whole block, extraction and a check.
- The global-route stage's setup repair strings `buf_1` cells in series on the
  net from `_233893_` in the angle unit (19 cells and 2.1 ns in trial K16, 2.6 ns
  in run g11), on the worst path. Removing the chain on the global routes made
  the joined net return at 111 fF and another path worse (trial K17), so the
  cause, a detour of that net in the crowded area above the array, is open.
- Detailed routing of the eighth pass (run r8) stalled over the LTF buffer
  array. Nets from channel A to both banks crossed the SRAMs on TopMetal1, whose
  tracks lie closer than a wire and its spacing, so the global router counted
  twice the wires that fit, and the detailed router fell back to Metal4 and
  Metal5 inside the macros. The global route now reserves 0.35 of TopMetal1
  (trial T10: 462 µm of TopMetal1 guides inside the macros against 36,722 µm);
  the ninth pass carries it.
- The tree stage of commits 034e104 to 4069d7e left 246 lane registers without a
  clock (fixed in commit 31db6fe); the tree and global-route stages now stop on
  unclocked registers.
- 46 pins exceed the slew limit and 40 the capacitance limit at the slow corner
  (run f5). The global-route stage now repairs with 20% margin, not yet routed.
- 98 nets break the antenna ratio on the detailed routes (run f5), though the
  repair on the global routes left none. The SRAM tie nets, the worst in run f3,
  now have a tie cell at each pin.
- Detailed routing took 7,404 s in run r4 at a load near 20, most of it on
  Metal2 markers. In run r5 it had 431 markers left after 16 passes and over
  8,000 s, nearly all of them on Metal2 below the north pin channel, where the
  register block sat at 84% density after the tree. The tree's smaller buffers
  bring that area to 72% (trial K9). The sixth pass's detailed routing (run r6)
  left 51,195 markers after its first pass, against 58,311 in run r5, and was
  stopped by the end of the session.
- The estimates' layer resistance and capacitance are now fitted to run f3's
  extraction and carry sign-off's corner scale; they have not been measured
  against a routed run. With the third pass's values, run f5 misses the 10%
  capacitance target on Metal4 and TopMetal1, global-route slack differs from
  sign-off by up to 710 ps, and the stage margins are below the measured loss.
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
