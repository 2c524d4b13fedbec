Placement on the designed floorplan
===================================

All runs use the floorplan of ``flow/floorplan.tcl``: the 2 x 4 LTF buffer array
in the east with two pin channels of 92.9 µm (p1 to p5; about 120 µm from p6 on) and a column gap of 60.16 µm, R0
over MX, 10 µm halos, soft blockages at the channel mouths, the reference store in
the west with its pins facing the ingress, and the pins on their edges. Scan
replacement runs before the grid and eight chains of 1,396 or 1,397 registers are
stitched by location after global placement. ``make check-floorplan`` passes
(67 checks) on p4.

p1 (RTL d900b0e). Worst setup slack -1.14 ns, TNS -66.6 ns. The worst paths ran
through the CORDIC (``fit.angle_unit.rotation_count`` to ``fit.angle_unit.y``),
where the shift amount selects among sixteen shifts. The CORDIC was rewritten to
take the odd step's shift from the even step's shifter (commit 0781d45).

p2 and p3. The pin and capture registers of each bank belong in its channel,
within about 100 µm of the macro pins. Putting them in a placement region during
global placement made the placer diverge::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Keeping the region for detailed placement alone pushed every other cell out of
the channels, and the worst slack fell to -7.39 ns. The fix that followed moves
stray channel registers into their channel by script after global placement;
5 and 7 of the 406 per bank end just past the channel edge, the farthest by
20.5 µm.

p4 (RTL 3b0607f). Worst setup slack -1.05 ns, TNS -78.3 ns, with no slew,
capacitance or fanout violation after repair. The five worst paths::

    coarse.rounded_imag[0][1]          coarse.update_step_imag[20]   -1.05
    coarse.rounded_imag[0][1]          coarse.update_step_imag[19]   -1.01
    fit.angle_unit.rotation_count[0]   fit.angle_unit.y[17]          -0.84
    fit.angle_unit.rotation_count[0]   fit.angle_unit.y[19]          -0.78
    fit.angle_unit.rotation_count[0]   fit.angle_unit.y[20]          -0.74

The coarse path is two 20-bit additions, which trial synthesis of the unit alone
met with 1.7 ns to spare. The stage had no setup repair, so the cells on long
wires stayed at their mapped size, with slews near 1 ns.

p5 (RTL af55cc6). Two RTL changes and setup repair in the placement stage. The
combiner's 14 x 15 products are split at bit 7 and joined a cycle later (commit
aa2a4f6, one more cycle per combine, completion 2,537 cycles), and the CORDIC
takes its shift selects from registers decoded a cycle ahead (commit af55cc6).
Placement now runs ``repair_timing -setup`` twice, each followed by legalization.
The first round took the worst slack from -0.92 ns to -0.15 ns, legalization lost
it again to -0.41 ns, and the second round gained nothing::

    fit.angle_unit.step_select[5]   fit.angle_unit.x[0]    -0.41
    fit.angle_unit.step_select[5]   fit.angle_unit.y[16]   -0.30
    fit.angle_unit.step_select[5]   fit.angle_unit.y[19]   -0.29

    worst slack max -0.41
    tns max -2.48

The target for placed timing is -0.376 ns (5% of the period), so the run misses
it by 34 ps on the CORDIC alone. The remaining cause is the fanout of the
one-hot step select into the 21-bit rotation datapath. The next change is to
duplicate the select register for each datapath. Its synthesis gave 143,057 cells, 69,634 without buffers and ties, and 11,317
flip-flops. The placement stage took 1,108 s at 8 threads. ``make check-floorplan`` passes 67 of 67.

p6 (RTL a9063d6 without the coarse change, channels of 120 µm). Each of the
CORDIC's four shifters got its own copy of the step select. Worst slack got worse,
-0.75 ns, TNS -7.63 ns. The worst path was not the select's fanout any more but a
string of 33 single-fanout ``rebuffer`` cells that setup repair had laid along
``fit.angle_unit.shift_select_y[4]`` and then failed on (3.6 ns of the 7.7 ns
path). Taking out every rebuffer in a chain of three or more and repairing again by
sizing alone gave -0.44 ns on the same database (213 cells removed). The next
worst path, ``coarse.rounded_real`` to ``coarse.update_step_real``, was two
chained ripple adders, -0.43 ns.

p7 (as p6, with the chain removal in the stage, the coarse sum in one expression,
and the CORDIC's late carry added by an explicit prefix incrementer). -0.62 ns,
TNS -8.59 ns. ABC mapped the prefix AND into a serial chain of ``nand4`` and
``nor3`` cells, so the incrementer lost more than it gained and was taken out.

p8 (RTL a9063d6 and 04b6c82, four threads). -0.28 ns, TNS -1.17 ns, which meets
the target of -0.376 ns::

    fit.angle_unit.y[19]   -0.28
    fit.angle_unit.y[20]   -0.28
    fit.angle_unit.y[17]   -0.24
    fit.angle_unit.y[18]   -0.20

    worst slack max -0.28
    tns max -1.17

The stage removed 195 chained rebuffer cells. The core grew slightly with the
channels and the cells: die 2,736.72 x 1,368.36 µm, core 2,716.32 x 1,345.68 µm,
starting utilization 51.88%.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - p5
     - -0.41
     - -2.48
     - ``fit.angle_unit.x[0]``
   * - p6
     - -0.75
     - -7.63
     - ``fit.angle_unit.x[17]`` (rebuffer chain)
   * - p7
     - -0.62
     - -8.59
     - ``fit.angle_unit.y[20]``
   * - p8
     - -0.28
     - -1.17
     - ``fit.angle_unit.y[19]``
