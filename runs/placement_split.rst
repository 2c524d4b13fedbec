Global placement as a stage of its own
======================================

The test command ran the whole placement stage, so most of its 21 to 23 minutes
went to repair and legalization (773 s and 793 s of placement in the two runs of
RTL cb96c56, of which global placement took 351 s). The placement stage is now
split at the database that it already wrote after global placement.
``flow/global_place.tcl`` (``make gpl``) places the cells and the pins, pulls
the channel registers into their regions, stitches the scan chains, splits the
tie cells and joins their supplies, then checks that every supply pin is on VDD
or VSS and that ``check_setup`` is clean, and writes ``build/gpl/ulsync.odb``.
``flow/place.tcl`` (``make place``) reads that database and goes on with port
buffering, repair and legalization. The test command runs ``make gpl``, and the
floorplan check (``CHECKED_STAGE=gpl``) and the early sign-off run read
``build/gpl/ulsync.odb``.

Two checks had to follow the new database. On the globally placed database the
floorplan check found cells in the macro halos::

    FAIL: no cell on a macro or within its 10 um halo (347 found)

These cells are not yet legalized, and detailed placement moves them out of the
hard blockages that keep the halos. The check now holds every database to those
blockages (each macro's three edges other than the pin edge) and judges cell
positions only on a legalized database, printing the count it leaves out::

    PASS: hard blockages cover the halos of 9 macros (0 edges open)
    NOTE: 347 globally placed cells lie on a macro or in its halo, not judged before legalization

The utilization check stays on the floorplan database, which the test command
builds in the same run. Timing-driven global placement already adds buffers
(71,067 cells in the floorplan, 80,300 after global placement), so the globally
placed database reads 53.96% where the starting utilization is 52.01%.

Results
-------

Run p16 is ``make gpl`` and then ``make place`` in one checkout at four threads,
from the same power-grid database as p15 (identical file). It is compared with
p15 and its repeat in the test command, which gave identical databases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p15 (one stage)
     - p16 (``gpl``, then ``place``)
   * - Database after global placement and stitching
     - ``build/place/global.odb``
     - ``build/gpl/ulsync.odb``, byte-identical
   * - Placed WNS, TNS (slow corner, ``func``)
     - +0.23 ns, 0.00 ns
     - +0.23 ns, 0.00 ns, same timing report
   * - Placed instances
     - 80,800 (80,791 cells, 9 macros)
     - 80,800, same masters, locations and nets
   * - Starting utilization, and cell area after placement
     - 52.01%, 54.08%
     - 52.01%, 54.08%
   * - Floorplan check
     - 67 of 67 on ``build/place``
     - 68 of 68 on ``build/place``, 67 of 67 on ``build/gpl``
   * - Test command, all steps passing
     - 1,348 s and 1,236 s
     - 1,141 s (run p17)

The placed databases differ only in the numbers in 109 repair buffers' names
(``fanout``, ``load_slew``, ``max_cap``, ``wire``). The resizer numbers its
buffers within one session, and repair now runs in a session of its own, which
is the likely cause but was not traced. Every placed cell has the same master,
location and orientation, and every net the same pins, once those names are set
aside.

The floorplan check was fed a copy of the globally placed database with one
halo blockage removed, the reference store turned R180, one scan input cut and
TopMetal2 allowed for routing, and failed 7 items (8 when judged as a legalized
database, with 2,177 cells in the halos). Fed the power-grid database, it failed
21 items. The supply check stopped the stage on a lockup latch with its VDD pin
cut.

The test command ran twice in clean checkouts of the branch with an empty home
folder, and every step passed in both. Run p17, the second, took 1,141 s with
the machine's load at 10 to 20 on its 15 cores: 298 s for the RTL checks, 711 s
for the flow to ``build/gpl`` (174 s of synthesis, 500 s of global placement and
stitching), 18 s for the floorplan check, 3 s for utilization and 105 s for the
early run, which passed as on p15's placed database (19 of 19 ``constrained``
and 21 of 21 ``sdc`` items, 47,623 timed endpoints, 11 exceptions). Its bench
took 72 s against 43 s in p15's repeat, so the test command should take about
14 minutes on a quiet machine (an estimate). The first run took 2,141 s at a
load of 16 to 24 and had no ``../shared/lock`` beside its checkout, so its lock
check was not applicable. Both wrote the same global placement as p16.

Not run
-------

Clock tree and later stages on p16. Its placed database matches p15's in every
cell and net, but the back end was not rerun from it.
