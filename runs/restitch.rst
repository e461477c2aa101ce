Scan chains stitched again after the tree
=========================================

Cause
-----

Every scan input of run handoff was followed back past its buffers to the
flop that drives it, on the tree-stage database after hold repair. A hop
between two flops of one clock leaf never got a hold buffer. A hop between
two leaves did much more often, even where both leaves are clocked within 3
ps of each other, because OCV then acts on both branches below their common
buffer and the tree stage repaired every path to 15 ps.

.. list-table:: Scan hops of run handoff at the tree stage
   :header-rows: 1
   :widths: 40 15 25

   * - Hop
     - Hops
     - Hops with a hold buffer
   * - Within one leaf
     - 2,342
     - 0
   * - To a sibling leaf (same parent buffer)
     - 1,610
     - 506
   * - To a leaf under another parent
     - 1,249
     - 848

The placement stitch walks each column in bands of 5 um, so it follows the
layout and not the tree. Unbuffered hops within a leaf had 15.2 ps of hold
slack at least (median 19.5 ps), which is why the single margin of 15 ps
buffered so many hops between leaves and so few within one. The fix stitches
each chain again once the tree stands, leaf by leaf, and repairs scan hops
with a margin of their own (see the plan, sections Scan and Hold margins).

Trials
------

Each trial started from run handoff's placement (``4_place.odb``), built by
the same scripts as the current flow up to placement. Run restitch ran the
tree stage and global route at 8 threads, with the first cost of the new
order (2 um per ps of later clock for every leaf) and scan hops repaired to
10 ps. Runs restitch_m14 and restitch_cost restarted the tree stage at 4
threads from restitch's database just before the stitch: restitch_m14 with
the first cost and a scan margin of 14 ps, restitch_cost with the cost that
commit 0b38c0b keeps (10 um per ps of later clock and 20 um for a leaf under
another parent) and 10 ps. Timing is the stage report with the sign-off
constraints.

.. list-table:: Tree stage
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - handoff
     - restitch
     - restitch_m14
     - restitch_cost
     - Note
   * - Hops within a leaf / sibling / other
     - 2,342 / 1,610 / 1,249
     - 4,410 / 647 / 144
     - as restitch
     - 4,410 / 650 / 141
     -
   * - Chain wire, flop to flop (um)
     - 12,939
     - 12,826
     - as restitch
     - 14,504
     - Manhattan
   * - Hold buffers, scan hops
     - 1,683
     - 73
     - 199
     - 42
     -
   * - Hold buffers, functional and ports
     - 432
     - 431
     - 414
     - 415
     -
   * - Setup WNS SS, func (ps)
     - -12.7
     - -11.1
     - -11.1
     - -10.5
     - the a_pulse broadcast
   * - Hold WNS FF (ps)
     - +13.3
     - +9.7
     - +13.1
     - +10.1
     - a scan hop in the trials
   * - ACS loop spread SS / FF (ps)
     - 22.7 / 15.3
     - 22.8 / 15.4
     - 22.8 / 15.4
     - 22.8 / 15.4
     -
   * - Cells
     - 124,856
     - 123,265
     - 123,374
     - 123,230
     -
   * - Standard-cell area (um2)
     - 14,707
     - 14,593
     - 14,601
     - 14,591
     -

Run restitch went on to global route. The route had no overflow and 17.93% of
the capacity in use (handoff 17.96%), and the repair at global route added 8
hold buffers (handoff 66).

.. list-table:: Global route
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - handoff
     - restitch
   * - Setup WNS SS, func (ps)
     - +13.1
     - +15.2
   * - Hold WNS SS / FF (ps)
     - +24.2 / +14.6
     - +19.8 / +9.7
   * - ACS loop spread SS / FF (ps)
     - 25.4 / 18.2
     - 25.3 / 18.1
   * - Hold buffers: scan hops / functional / ports
     - 1,747 / 105 / 329
     - 81 / 95 / 336
   * - Slew and fanout repair / setup repair buffers
     - 4,093 / 346
     - 4,108 / 346
   * - Cells
     - 125,270
     - 123,613
   * - Standard-cell area (um2)
     - 14,760
     - 14,640
   * - Standard-cell power, full load at TT (mW)
     - 40.362
     - 40.307

The power at global route was read on the routing estimates with run
handoff's full-load activity, in which the trial's new nets (1,241 pins) take
the default activity. It only compares the two databases. The hold WNS at FF
falls by 4.9 ps, as it must, because the scan hops are now repaired to 10 ps
and not 15 ps. The picture of run restitch at global route is
``restitch_grt.png``. Its placement is that of run handoff.

Judgement
---------

The new order keeps the chains, their lengths and their pins, and a scan shift
of the tree-stage database of run restitch passed for every chain
(``scan_shift: PASS chain 0`` to ``chain 7``, 651 or 652 flops each, pattern
back after exactly the chain length). The floorplan check on that database
passed 12 of 12, chains included. Timing at global route was as good as run
handoff's, with no overflow, so the flow of commit 0b38c0b went to the clean
run of release 1.2 without a routed trial.

The ECO repairs scan hops to 9 ps on the extracted wires. Run handoff's
change from the tree stage to the final database, applied to each scan input
of run restitch, gives about 62 scan inputs below 9 ps, so the ECO was
expected to add some tens of buffers to the tree stage's count. That
estimate was not checked by a routed trial.

Not done: the stitch cost was not tuned beyond the two weights tried here,
and the scan margin was tried at 10 and 14 ps only.
