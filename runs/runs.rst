Runs
====

Each row is one run of the flow on the full-size block, at 8 threads. Setup
figures are at the slow corner (slow_1p08V_125C) in ``func`` mode, with scan
flip-flops, clock gates, 5% OCV and the specification's uncertainties, and with
placement parasitics. Hold, overflow and DRC counts need a clock tree and
routing, which no run has reached yet.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 10 10 8 8 8 26

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - s1
     - 3b0607f
     - synthesis, ``LANES`` = 2
     -
     -
     -
     -
     -
     - 143,433 cells, 69,862 without buffers and ties; 1.113 mm² without buffers
   * - s2
     - 3b0607f
     - synthesis, ``LANES`` = 3
     -
     -
     -
     -
     -
     - 163,825 cells, 79,656 without buffers and ties; 1.235 mm² without buffers
   * - p1
     - d900b0e
     - placement
     - -1.14
     - -66.6
     -
     -
     -
     - starting utilization 52%
   * - p2
     - 3b0607f
     - global placement (failed, GPL-0305)
     -
     -
     -
     -
     -
     - channel registers in a placement region
   * - p3
     - 3b0607f
     - placement
     - -7.39
     - -420
     -
     -
     -
     - channel region kept for legalization only
   * - p4
     - 3b0607f
     - placement
     - -1.05
     - -78.3
     -
     -
     -
     - die 2,729.16 x 1,364.58 µm, starting utilization 52.04%
   * - p5
     - af55cc6
     - placement with setup repair
     - -0.41
     - -2.48
     -
     -
     -
     - die 2,729.16 x 1,364.58 µm, starting utilization 52.04%

Records of the runs that decided something: ``size.rst`` (s1, s2), ``placement.rst``
(p1 to p5).
