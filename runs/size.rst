First synthesis and the lane count
==================================

Runs s1 and s2 synthesize the full block with ORFS (Yosys with read_slang, the
ABC area script, flat) at the slow corner, for ``LANES`` = 2 and 3, with
``make synth`` and ``make synth LANES=3`` on RTL commit 3b0607f.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - All cells
     - ABC buffers
     - Logic cells
     - Flip-flops
     - Clock gates
     - Area without buffers
   * - 2
     - 143,433
     - 73,560
     - 69,862
     - 11,170
     - 101
     - 1.113 mm²
   * - 3
     - 163,825
     - 84,158
     - 79,656
     - 12,039
     - 102
     - 1.235 mm²

The specification estimated about 31,000 instances for two lanes. Both counts lie
well above it, and ``LANES`` = 2 is the nearer, so it is the chosen value. The
logic stays within the sign-off size check (1.5 times the specification's 62,000).

Cause. The estimate did not count the storage that the architecture keeps in
flip-flops: two result tables of 18 x 64 bits, the next and two bound allocation
tables, the coarse sums (two banks of 18 complex 28-bit sums), the lanes'
transport registers and the bank capture registers. Together they make most of
the 11,170 flip-flops. The 29 real multipliers (calibration, coarse products,
two per lane sample and the combiner) map to about 950 cells each for a 10 x 13
product, since the kit has no full-adder cell. The fit engine alone is about
40,000 cells (trial synthesis per module).

Follow-up. ABC inserts about 73,500 buffers, which the floorplan stage removes
(``remove_buffers``) before repair. Scan replacement adds 0.162 mm². The outline
that follows at 52% starting utilization is 2,729.16 x 1,364.58 µm (core
2,708.64 x 1,341.90 µm), against the plan's 2,180 x 1,090 µm example.
