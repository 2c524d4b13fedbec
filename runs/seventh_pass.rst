Seventh full pass
=================

The seventh pass is ``make signoff`` from a clean checkout of commit 6e59778
(RTL 066fa75, the tree of trial K15, detailed routing at twelve threads), on the
machine of the sixth pass. During its global route the tree was changed (trial
K18 below), so the run was stopped and ``make signoff`` was started again in the
same checkout at commit 4069d7e. Synthesis, floorplan, grid and placement were
kept, since none of their inputs had changed, and the tree and every later stage
ran again. The commits between touch only the tree stage, the repair stage
(which is not in the chain) and the records.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Stage
     - Figures (slow corner, ``func``; hold at the fast corner)
     - Wall time
   * - Synthesis
     - 148,744 cells
     - 142 s
   * - p24, placement
     - WNS -0.30 ns, TNS -0.82 ns (p23: the same); starting utilization 52.41%
     - 342 s global placement, 660 s repair
   * - c10, clock tree
     - WNS -0.23 ns, TNS -0.64 ns, hold +0.08 ns; 89,403 instances (K18: the
       same)
     - 289 s

Rebuffer chains at global route
-------------------------------

The worst path of trial K16 ends at ``fit.angle_unit.x[2]``, and 2.1 ns of its
delay lies in 19 ``sg13g2_buf_1`` in series, within 16 µm of each other, each
driving only the next. They are not hold buffers (those are named ``hold``): the
global-route stage's setup repair added them, 151 ``rebuffer`` cells in all,
and this is the only chain longer than two. At the fast corner the path keeps
1.46 ns of hold slack with them, so nothing needs the delay.

Trial K17 removed the chain on K16's database inside an incremental global
route and read the timing again. ``x[2]`` gained 1.6 ns, but the joined net from
``_233893_`` came back from the incremental route at 111 fF against 11 fF before,
and the path to ``x[15]``, which shares that driver, lost 0.65 ns:

::

   before:  worst slack max -1.24   tns max -3.93
   after:   worst slack max -1.78   tns max -10.90
            2    0.111    0.719    0.599    8.164 ^ _233893_/Y (sg13g2_nor2_2)

The placement stage removes such chains and repairs by sizing alone, but at
global route the removal is not kept, because the incremental route of the
joined net undoes the gain. The cause of that detour, in the crowded area of
the angle unit above the LTF buffer array, is still open.

Split clock gate
----------------

On K16's first global routes, before balancing, the tap of
``coarse.previous_gate`` reached its registers at a mean of 3.090 ns, 0.29 ns
after the next latest tap, and the balancing padded every other tap toward it.
The gate has 74 registers, 37 south of the LTF buffer array (y 123 to 306 µm)
and the rest north of it or in its east column, and its one tree of 34 buffers
crossed the array, 1.56 ns from tap to registers. The tree stage now gives such a
gate a twin on the same clock, enable and test enable, and each takes the
registers of its side (specification, section Clock tree). Trial K18 ran the
tree stage with it on p23's placement and a global route without repair:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - First global routes
     - K15 tree
     - K18 tree
   * - Latest tap mean
     - 3.090 ns (``coarse.previous_gate``)
     - 2.796 ns (a macro tap with six balancing buffers)
   * - Latest tap mean less its removable balancing buffers
     - 2.962 ns
     - 2.559 ns
   * - The two halves of ``coarse.previous_gate``
     -
     - 2.570 and 2.496 ns

The tree stage's own figures do not change (WNS -0.23 ns, TNS -0.64 ns, hold
+0.08 ns). The sign-off's equivalence checks prove clock gates as enables and
accept cloned gates, but they have not yet run on a netlist with the twin.

Repair stage parasitics
-----------------------

The repair stage on the extracted routes timed each net that it changed without
its wire (run e4), because a SPEF read in the session leaves the resizer no
estimate for new nets. Trial E3 wrote a SPEF of K16's own estimates, read it back
with the slow corner's capacitance doubled, set the parasitics source to
placement and ran ``repair_design``. The read nets kept their doubled values, the
nets that the repair changed got placement estimates (a split 0.22 pF net came
back as two nets of 0.02 pF), and the resizer raised no EST-0104. The stage now
does this, and it also stops when its routing rewrites an untouched clock or port
net, the other fault of run e4.
