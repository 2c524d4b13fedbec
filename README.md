# ULSYNC

ULSYNC is the uplink OFDMA trigger-response synchronizer of a 40 MHz Wi-Fi 6
access point. It sits behind the radio's common FFT and, for each of up to 18
users of a 484-tone HE trigger-based response, estimates the timing offset and
the residual CFO from the two 4x HE-LTF symbols received on two antennas. It is
one flat block, `ulsync`, on IHP SG13G2, clocked at 133 MHz (`clk_core`), with an
AHB-Lite register port on a 100 MHz fabric clock (`clk_fab`), eight 256x48 LTF
buffers and one 256x32 reference store.

![Placed layout](runs/place.png)

The block is **not signed off**. It is placed on its designed floorplan; clock
tree, routing, GDS and the whole sign-off run are the next work; the clock-tree
script (`flow/cts.tcl`) is in bring-up and not yet a make target. Every item not
met yet stands in `signoff/pending` with its figure.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Completion of an 18-user response (26-tone RUs) | at most 3,000 cycles | 2,537 cycles | `signoff run --only bench`, `test=workload` |
| Bench runs on RTL | all pass, at most 12, under 40 s | 10 of 10 pass, about 4 s | same |
| Coverage of lines and branches | 90% | passed | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two survivors that no port shows, see below) | `signoff run --only mutants` |
| Starting utilization | 52% | 52.04% (die 2,729.16 x 1,364.58 µm) | `make check-floorplan`, run p5 |
| Placed setup WNS, slow corner, `func` | no worse than -0.376 ns (5% of 7.518 ns) | -0.41 ns, TNS -2.48 ns (missed by 34 ps) | `make place`, run p5 |
| Core clock insertion delay, skew | 2.7 ns, 0.6 ns | not measured on a routed block | |
| Setup and hold, both modes, 5% OCV | no violation | not run | |
| Static IR drop | 3% per rail | not run | |
| Pre-route against extracted wire capacitance, Metal2 to TopMetal1 | within 10% | not run | |
| Post-global-route slack, 500 worst endpoints, against sign-off | within 200 ps | not run | |
| Synthesized cells (`LANES = 2`) | about 31,000 (estimate), ceiling 62,000 | 69,634 logic cells, 143,057 in all | `make synth`, build/synth/reports/synth_stat.txt |

Figures come from RTL commit af55cc6 and the flow of the commit that adds this
table; the runs are recorded in `runs/`. The cell count is more than twice the plan's estimate. The result
tables, allocation tables and coarse sums that the architecture keeps in
flip-flops (11,169 scan registers), and 29 real multipliers without a full-adder
cell in the kit, make up most of it. `LANES = 2` is the count nearest the
estimate (`LANES = 3` gave 79,656 logic cells in run s2).

## Using the repository

You need the installed sign-off command `signoff` (version 1.6d), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, case check, `signoff` on the RTL, bench, coverage and mutants, the flow through placement, the floorplan and scan check, and `signoff --early` on the placed database |
| `make flow` | Synthesis, technology set-up, floorplan, power grid and placement |
| `make synth LANES=3` | Synthesis with another lane count, into build/lanes3 |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `python3 model/channel_study.py` | Estimation accuracy of the reference model over test channels |

The flat block has one level, so flat timing across a hierarchy does not apply.

## Open items

- Placed setup slack misses its target by 34 ps on the CORDIC's rotation step
  (run p5 in `runs/placement.rst`).
- Clock tree, routing, GDS and the whole `signoff` run have not been run on this
  design yet, so every layout and timing check stands in `signoff/pending`.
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
