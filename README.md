# ULSYNC

ULSYNC is the uplink OFDMA trigger-response synchronizer of a 40 MHz Wi-Fi 6
access point. It sits behind the radio's common FFT and, for each of up to 18
users of a 484-tone HE trigger-based response, estimates the timing offset and
the residual CFO from the two 4x HE-LTF symbols received on two antennas. It is
one flat block, `ulsync`, on IHP SG13G2, clocked at 133 MHz (`clk_core`), with an
AHB-Lite register port on a 100 MHz fabric clock (`clk_fab`), eight 256x48 LTF
buffers and one 256x32 reference store.

The block is **not signed off**. The RTL is frozen (commit 04b6c82) and the
frozen outline is 2,736.72 x 1,368.36 µm. The first full pass has built the clock
trees, routed the block with no router marker and written the final database and
GDS (runs c1 to f1 in `runs/first_pass.rst`), with 209 nets over the antenna ratio
and setup not met. The whole sign-off run has not been run on it yet. Every check
that is not met yet stands in `signoff/pending` with its figure. The flat block
has one level, so flat timing across a hierarchy does not apply.

![Routed layout](runs/route.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion of an 18-user response (26-tone RUs) | at most 3,000 cycles | 2,537 cycles | `signoff run --only bench`, `test=workload` |
| Bench runs on RTL | all pass, at most 12, under 40 s | 10 of 10 pass, about 45 s with the build | same |
| Coverage of lines and branches | 90% | passed | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two survivors that no port shows, see below) | `signoff run --only mutants` |
| Starting utilization | 52% | 51.88% (die 2,736.72 x 1,368.36 µm) | `make check-utilization`, run p8 |
| Placed setup WNS, slow corner, `func` | no worse than -0.376 ns (5% of 7.518 ns) | -0.28 ns, TNS -1.17 ns | `make place`, run p8 |
| Core clock insertion delay, skew (slow corner) | 2.7 ns, 0.6 ns | 2.248 ns, 0.279 ns after the tree | `flow/clock_report.tcl`, run c1 |
| Setup and hold, both modes, 5% OCV | no violation | not met: setup -0.48 ns after the tree, -1.24 ns on the global routes; extracted timing not run | runs c1, g1 |
| Static IR drop | 3% per rail | not run (no final database) | |
| Pre-route against extracted wire capacitance, Metal2 to TopMetal1 | within 10% | Metal2 +96.5%, Metal3 -1.7%, Metal4 -6.4%, Metal5 -51.9%, TopMetal1 -7.4% | `make check-wire-cap`, run f1 |
| Post-global-route slack, 500 worst endpoints, against sign-off | within 200 ps | 1,052 ps worst, 788 ps at the 95th percentile (clock-tree nets renamed in a copy) | `make check-slack`, run f1 |
| Synthesized cells (`LANES = 2`) | about 31,000 (estimate), ceiling 62,000 x 1.5 | 69,681 logic cells, 143,210 in all | `make synth`, run p8 |

Figures come from RTL commit 04b6c82 and the flow of the commit that changes this
table; the runs are recorded in `runs/`. The cell count is more than twice the
plan's estimate. The result tables, allocation tables and coarse sums that the
architecture keeps in flip-flops (11,349 scan registers), and 29 real multipliers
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
| `make signoff` | The whole flow to the GDS, the own checks below and the whole `signoff` run (`scripts/signoff.sh`) |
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

- Setup misses on the CORDIC's rotation step after the tree: -0.48 ns (run c1),
  and -1.24 ns on the global routes (run g1). The step does two micro-rotations a
  cycle, and its 21-bit additions are mapped as ripple chains. Extracted timing
  is in the whole run's report.
- The read data's bank selects sit between the two pin channels, so both banks'
  capture outputs cross a macro row. The global route needed 30 passes to clear
  1,052 overflows. Moving the selects to the array's east mouth cut the
  overflows to a quarter in a trial (run p9) and is the next floorplan change.
- A scan data input of a fit-lane register misses hold by 0.10 ns at the fast
  corner on the global routes (run g1), since the lane's own clock tree is
  0.36 ns later than the scheduler's. It shows in `shift` mode.
- 209 nets break the antenna ratio (run r2). Repair after detailed routing
  reopened the crowded Metal4 over the SRAMs (run r1), so the flow leaves it out;
  repair on the global routes is the next change.
- Reading run f1's extracted SPEF gave STA-1652 warnings on the clock-tree nets
  that the tree script creates. The script names each such net after the buffer
  that drives it, which is the likely cause. The nets need names of their own
  before extracted timing can be trusted.
- The platform's RC script gives Metal5 0.0857 fF/µm against 0.180 extracted, and
  the global-route estimate counts Metal2 pin access as wire, so estimates before
  routing miss extraction by -52% and +97% on those layers (`make check-wire-cap`).
  With the clock-tree nets renamed, extracted setup reads -1.30 ns.
- The whole `signoff` run has not run on the final database.
- The synthesized netlist names 281 registers of memory-mapped arrays (result
  buffer, fit-lane pairs, sine-table indices) differently from the RTL, which the
  `rtl` check reported on a placed database (run p7).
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
