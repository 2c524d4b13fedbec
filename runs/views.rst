Hand-off views of run f3
========================

``make views`` builds the views that chip integration takes from the final
stage, in ``build/views``: the GDS and the netlist as the final stage wrote
them, an abstract LEF, SPEF at the slow, typical and fast corners, a Liberty
model at each corner, and the SDC of each mode at each corner with its port
budgets resolved to numbers. ``make check-views`` then compares each model with
the block's own timing at its corner. Run v1 built both from the final folder of
run f3 (``FINAL_DIR``), at two threads. Run f3 is a development run of the frozen
RTL (04b6c82), so every figure below is of that database and not of a signed-off
block.

How the views are made
----------------------

The corner SPEFs are the final stage's extraction with its capacitance unit set
12% higher for the slow corner and 12% lower for the fast one, as the sign-off
run's corner parasitics are. Each SDC session reads one corner, its SPEF and the
mode's constraints, asks ``at_mean_arrival`` for the register that each budget
counts from, and reads that register's clock arrival. A ``-max`` budget counts
from the late arrival and a ``-min`` budget from the early one (seen in the
timer's reports), so each budget line of the constraints becomes two lines with
plain numbers. The file then needs no sign-off helper. The session compares every
port delay of the file with the delays that the timer holds (``write_sdc``), and
the start of the worst path from every input with the file's number.

.. list-table:: Mean clock arrival that the budgets count from (``func``, ns)
   :header-rows: 1

   * - Corner
     - ``clk_core`` early
     - ``clk_core`` late
     - ``clk_fab`` early
     - ``clk_fab`` late
   * - slow
     - 2.3623
     - 2.6110
     - 0.4729
     - 0.5227
   * - typ
     - 1.5508
     - 1.7141
     - 0.3057
     - 0.3379
   * - fast
     - 1.0931
     - 1.2082
     - 0.2133
     - 0.2358

Each model is written in a session with only its corner loaded, from the
functional SDC of that corner without ``set_driving_cell``. There is no model of
the shift mode. The LEF is ``write_abstract_lef -bloat_occupied_layers``, which
obstructs Metal1 to TopMetal1 over the whole die and leaves TopMetal2 free. Its
check found the 237 signal pins drawn as in the database and on the floorplan's
edges, and VDD and VSS with 108 shapes each on TopMetal1.

Models against the block's own timing
-------------------------------------

The check reads the model, times the block with the stand-alone SDC (without the
drivers) and the corner's SPEF, and takes each port's setup, hold and
clock-to-output from its worst path to every endpoint, as the model counts them.
It does this with the constraints' 5% derates and again without them.

Without derates, every setup, hold and clock-tree figure of the three models
equals the block's own to 0.1 ps. The clock-to-output of every output is later
than the block's own by a nearly constant amount, the same at every load from 1
to 108 fF (tried at the slow corner), and within the check's 60 ps:

.. list-table:: Model less own timing, largest difference (ns)
   :header-rows: 1

   * - Figure
     - slow
     - typ
     - fast
   * - setup, hold, clock tree, no derate
     - 0.0000
     - 0.0000
     - 0.0000
   * - clock-to-output, no derate
     - +0.0457
     - +0.0296
     - +0.0191
   * - setup with 5% OCV (``res_ready``)
     - -0.2724
     - -0.1686
     - -0.1123
   * - hold with 5% OCV (``scan_in``)
     - -0.1759
     - -0.1146
     - -0.0799
   * - clock-to-output against the late arrival (``scan_out``)
     - -0.2148
     - -0.1330
     - -0.0878
   * - clock-to-output against the early arrival (``scan_out``)
     - +0.2932
     - +0.1843
     - +0.1218
   * - latest clock arrival (``clk_core``)
     - -0.1492
     - -0.1009
     - -0.0726

``write_timing_model`` leaves the derates out: a model written from the
constraints without ``set_timing_derate`` was identical to the one written with
them. The models are therefore nominal. Their setup and hold are optimistic by 5%
of the data and clock paths behind them, and their single clock-to-output lies
between the block's early and late arrivals. The top's own cell derate applies to
the clock-to-output arcs, but not to the setup and hold arcs, so the level that
instantiates the block must add the figures above to them. The check prints the
derated difference and does not judge it.

Two things are listed rather than compared. The model keeps a hold arc from
``scan_in[0]`` to ``clk_fab``, whose path the constraints bound for setup but not
for hold (a crossing from ``clk_core``). ``res_data[53]`` has no arc at all,
because it is tied low (the top bit of LEVEL_N, listed in the sign-off
configuration).

The check on bad input
----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - LEF with ``res_valid`` 5 um inside the east edge and an obstruction on TopMetal2
     - ``views_lef: FAIL`` (one pin unlike the database and off its edge, one shape on TopMetal2)
   * - slow model with one number written as ``-1.0491x``
     - ``check_views: FAIL`` (cannot read a figure)
   * - slow model without the pin ``res_valid``
     - ``check_views: FAIL`` (one port and 4 figures missing from the model)
   * - fast model written with the slow and the fast corner loaded
     - ``check_views: FAIL`` (432 figures apart, ``res_valid`` at 3.32 ns against 1.45 ns)
   * - slow ``func`` SDC with one budget 0.01 ns short
     - ``views_sdc: FAIL`` (61 port delays unlike the timer's)

The fast model written with two corners loaded shows the fault that the
one-corner sessions avoid: its setup, hold and clock-tree figures are right, but
every clock-to-output is the slow corner's.

At two threads on a shared machine, ``make views`` took 691 s (about 70 s for each
SDC or model session) and ``make check-views`` 440 s.

Run v2: the views of run f5
---------------------------

``make views check-views BACKEND_THREADS=2 FINAL_DIR=...`` on run f5's final
folder (RTL cb96c56) built every view, and the check passed at all three
corners: no setup, hold or clock-tree figure of a model differs from the block's
own without derates by more than 5 ps. Clock-to-output is 34 to 49 ps later in
the slow model than in the block's own timing, 23 to 31 ps at typical and 15 to
20 ps at fast. The 5% OCV gap that the models leave out reaches 0.256 ns on
``res_ready`` setup and 0.198 ns on ``scan_in`` hold at the slow corner, and
0.161 and 0.106 ns of setup at typical and fast.

What was not checked
--------------------

The LEF was not read back by a router or by the sign-off command's ``macros``
check, and no top level has yet used the views. The GDS and netlist are copies
and were not compared with anything. Flat timing across the block and a top was
not run.
