# ULSYNC

ULSYNC is the uplink OFDMA trigger-response synchronizer of a 40 MHz Wi-Fi 6
access point. It sits behind the radio's common FFT and, for each of up to 18
users of a 484-tone HE trigger-based response, estimates the timing offset and
the residual CFO from the two 4x HE-LTF symbols received on two antennas. It is
one flat block, `ulsync`, on IHP SG13G2, clocked at 133 MHz (`clk_core`), with an
AHB-Lite register port on a 100 MHz fabric clock (`clk_fab`), eight 256x48 LTF
buffers and one 256x32 reference store.

The block is **not signed off**. The RTL is frozen (commit 04b6c82) with the
outline 2,736.72 x 1,368.36 µm, now fixed in the floorplan script. The first full
pass routed the block with no router marker and wrote the GDS (runs c1 to f1 in
`runs/first_pass.rst`). The whole sign-off run on it passed its placement,
grid, macro, routing and LVS checks, and the kit's main DRC rules left no
marker, but it could not read the final netlist and was stopped in the extra DRC
rules. The second pass
(`runs/second_pass.rst`) rebuilt the block from a clean checkout with the fixes
that run called for and stopped in global routing, so no GDS of the current flow
exists yet. Setup is not met. Every check that is not met stands in
`signoff/pending` with its figure. The flat block has one level, so flat timing
across a hierarchy does not apply.

![Routed layout](runs/route.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion of an 18-user response (26-tone RUs) | at most 3,000 cycles | 2,537 cycles | `signoff run --only bench`, `test=workload` |
| Bench runs on RTL | all pass, at most 12, under 40 s | 10 of 10 pass, about 45 s with the build | same |
| Coverage of lines and branches | 90% | passed | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two survivors that no port shows, see below) | `signoff run --only mutants` |
| Starting utilization | 52% | 51.88% (die 2,736.72 x 1,368.36 µm) | `make check-utilization`, run p8 |
| Placed setup WNS, slow corner, `func` | no worse than -0.376 ns (5% of 7.518 ns) | not met: -0.45 ns, TNS -2.60 ns with small memories mapped in synthesis (-0.28 ns before, run p8) | `make ci`, run p11 |
| Core clock insertion delay, skew (slow corner) | 2.7 ns, 0.6 ns | 2.248 ns, 0.279 ns after the tree | `flow/clock_report.tcl`, run c1 |
| Setup and hold, both modes, 5% OCV | no violation | not met: on run f1 `func` setup -1.509 ns, hold -0.022 ns (typical) and -0.070 ns (fast), `shift` hold -0.911 ns; after the tree of run c2 setup -0.76 ns, hold +0.07 ns | whole `signoff` run on f1 (stopped in DRC), run c2 |
| Static IR drop | 3% per rail | not run (Yosys refused the netlist of run f1) | |
| Pre-route against extracted wire capacitance, Metal2 to TopMetal1 | within 10% | Metal2 +96.5%, Metal3 -1.7%, Metal4 -6.4%, Metal5 -51.9%, TopMetal1 -7.4% with the platform's RC; the flow now uses values fitted to this extraction (`flow/layer_rc.tcl`), not measured on a new routing yet | `make check-wire-cap`, run f1 |
| Post-global-route slack, 500 worst endpoints, against sign-off | within 200 ps | 1,052 ps worst, 788 ps at the 95th percentile (clock-tree nets renamed in a copy) | `make check-slack`, run f1 |
| Synthesized cells (`LANES = 2`) | about 31,000 (estimate), ceiling 62,000 x 1.5 | 142,774 cells, 11,301 flip-flops (69,681 logic cells of 143,210 in run p8) | `make synth`, run p10 |

Figures come from RTL commit 04b6c82. Each names its run, and the records in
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
| `make ci` | The test command: model self-test, case check, four-state reset check, `signoff` on the RTL, bench, coverage and mutants, the flow through placement, the floorplan, scan and utilization checks, and `signoff --early` on the placed database |
| `make flow` | Synthesis, technology set-up, floorplan, power grid and placement |
| `make cts`, `make grt`, `make route`, `make final` | Clock trees, global route, detailed route, and fill with the final database, DEF, netlist and GDS; each stage saves its database under `build/` and reruns only when its inputs' content changes |
| `make signoff` | The whole flow to the GDS, the own checks below and the whole `signoff` run on `SIGNOFF_CORES` cores, 8 by default (`scripts/signoff.sh`) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-utilization` | Starting utilization of the floorplan against 52% |
| `make clock-report` | Core clock insertion delay and skew at every corner |
| `make check-roles` | The routed block uses cells only from the flow's role lists |
| `make check-wire-cap`, `make check-slack` | Per-layer wire capacitance against OpenRCX; post-global-route slack against extracted sign-off and per-stage slack loss |
| `python3 scripts/scan_shift.py build/final/ulsync.v` | Shifts a pattern through the eight scan chains of a netlist |
| `python3 scripts/xprop_check.py` | Four-state simulation: no control output unknown after reset |
| `make synth LANES=3` | Synthesis with another lane count, into build/lanes3 |
| `python3 model/channel_study.py` | Estimation accuracy of the reference model over test channels |

Each own check prints a PASS or FAIL line per item and fails on a missing input,
and each has an option that feeds it a bad input (`--break`, `--drop-reset`,
`UTILIZATION_DB`, `ROLES_SWAP`).

## Open items

- Global routing of the second pass (run g2) needed 175 passes and took the
  non-default rule off six trunk nets, five of the H-tree's last level and its
  root. The overflow it fought was horizontal, at the array's east mouth where
  the bank selects had been moved, and in the column gap. The move is out of the
  flow again, and the flow as committed has been run through placement only
  (run p11, in the test command).
- Setup is not met. Placement gives -0.45 ns (run p11) against the target of
  -0.376 ns, and the tree -0.76 ns (run c2), on the CORDIC's rotation step, which
  does two micro-rotations a cycle with 21-bit ripple additions, and on the
  coarse estimator's step sum. On the global routes with the calibrated layer RC
  the worst slack before repair was -6.59 ns (run g2), and the whole sign-off run
  on run f1 read -1.509 ns, where long nets were driven by single-drive cells.
  Both units need an RTL change for timing.
- On run f1 the whole sign-off run could not read the final netlist, because the
  tree script named created nets after their buffers. The script now names them
  apart and the final stage stops on any such clash, but the checks that read the
  netlist (`rtl`, `structure`, `crossings`, `equiv`, `power`, `ir`, `gatesim`)
  have not run on a routed database. On a synthesized database of the same
  inputs as run p10 (142,774 cells) `rtl` and `equiv` pass.
- On run f1 162 pins broke the slew limit and 125 the capacitance limit at the
  slow corner, and two feeders drove 37 and 36 clock gates against a fanout limit
  of 8. The flow now repairs with calibrated layer capacitance and splits feeders
  at eight gates. Not measured on a routed database yet.
- `shift` hold missed by up to 0.91 ns on the crossings from the fabric's held
  address to the core (run f1). The flow now checks hold between the clocks on
  the same edge and repairs it (hold +0.07 ns after the tree of run c2).
- 209 nets broke the antenna ratio in run r2. The global-route stage now repairs
  them, which left no net over the ratio on the global routes in trial a1.
- DRC on the GDS of run f1: the reports of the kit's main rules hold no marker,
  but the check was stopped before its verdict. The extra rules
  are left out, as the release run leaves them out for over 10,000 cells; three
  of their six parts found no marker and three had not ended after two hours.
- The own checks of wire capacitance and global-route slack have only the
  figures of run f1. The flow's layer capacitance is now fitted to that
  extraction and needs a new routed database to be judged.
- `make signoff` has not completed from a clean checkout. The second pass reached
  global routing after 37 minutes, and the global route alone took two hours.
- The second fit pass gives no measurable gain over the first with 13-tone
  segments (reference model channel study, row 17 of the design review).
- Two mutants survive: `coarse.rounded_valid` without its reset and the fit
  scheduler's `prepare_trigger` stuck at 1. Neither changes any port: the first
  only matters for a reset pulse between two clock edges in scan mode, after
  which the bank's sums are cleared at the next bind, and the second only
  reloads the coarse-sum read address while it is already idle.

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
