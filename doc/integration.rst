Base caller integration notes
=============================

The base caller is a hard block of 270.648 x 170.100 um on ASAP7, one copy
per quadrant of the chip. Each copy takes the pulse records of its quadrant's
pulse detector at its west edge and sends base calls from its east edge to the
read buffer across the quadrant. It runs on ``clk_core`` alone, at 1,111 ps in
functional mode and 10 ns in scan shift, with the detector on the same clock,
so records cross without a synchronizer. What the block does at its ports is
given in the interface specification.

These notes describe release 1.2, the 900 MHz grade. Main's signed-off
database, that of run reserve, has the ports, pins, outline and port budgets
given here, and its figures are in the README and in its run record. They
will replace these at the next release. The 1 GHz grade, at 1,000 ps in
functional mode, is not signed off.

Every figure here comes from run recovery (commit 8ba13a1, release 1.2), one
``make signoff`` from a clean checkout with an empty build folder, from its
final database with extracted parasitics, and from the hand-off views written
from that database (see Views). The timing figures use the sign-off
constraints with 5% OCV, a BUFx4 driving every input and the sign-off loads
on the outputs. The sign-off command ended that run with this verdict::

    SIGNOFF PASS basecaller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the run ended with ``7 passed, 0 failed``. One of them holds the clock
skew over the ACS metric registers to the budgets that the plan derives
(section Clock skew budget of the ACS loop), 38.5 ps at SS and 46.3 ps at
FF, and run recovery measured 23.2 ps and 16.0 ps. That skew stays
inside the block and does not change anything described here.

Outline and ports
-----------------

The outline is 5,012 sites wide and 630 rows high. The core is inset by four
rows (1.080 um) on every side, and no cell of the block lies outside it.

Every signal pin has a fixed place from the pin plan, the same in every run,
so you can design the detector's east edge and the top's routes against it.
The pins sit at the die edge as shapes of 0.084 x 0.024 um on M4 (west and
east) and 0.024 x 0.084 um on M5 (north and south), each reaching 0.084 um
into the block. The table gives every pin's centre. Within a group the pins
follow the order given, one pitch apart, so the n-th pin of a group lies at
the first position plus n pitches. The plan derives the positions (section
Ports of the plan). The floorplan check holds the placed and the final layout
to the plan, and the views check holds the LEF view to it.

.. list-table:: Pin plan
   :header-rows: 1
   :widths: 8 36 7 21 9 19

   * - Edge
     - Pins, in order
     - Layer
     - First pin centre (um)
     - Pitch (um)
     - Last pin centre (um)
   * - West
     - ``rec_data[0]`` to ``rec_data[31]``
     - M4
     - x 0.042, y 78.828
     - 0.192
     - y 84.780
   * - West
     - ``rec_valid``, ``rec_ready``
     - M4
     - x 0.042, y 84.972
     - 0.192
     - y 85.164
   * - West
     - ``rec_data[32]`` to ``rec_data[63]``
     - M4
     - x 0.042, y 85.356
     - 0.192
     - y 91.308
   * - East
     - ``call_data[0]`` to ``call_data[15]``
     - M4
     - x 270.606, y 88.092
     - 0.192
     - y 90.972
   * - East
     - ``call_valid``, ``call_ready``
     - M4
     - x 270.606, y 91.164
     - 0.192
     - y 91.356
   * - East
     - ``call_data[16]`` to ``call_data[31]``
     - M4
     - x 270.606, y 91.548
     - 0.192
     - y 94.428
   * - East
     - ``rst_n``
     - M4
     - x 270.606, y 96.348
     -
     -
   * - North
     - ``clk_core``, ``scan_en``
     - M5
     - x 135.324, y 170.058
     - 1.920
     - x 137.244
   * - North
     - ``scan_in[0]`` to ``scan_in[7]``
     - M5
     - x 21.996, 43.116, 64.236, 85.356, 106.476, 127.596, 148.716,
       169.788 at y 170.058
     -
     -
   * - South
     - ``scan_out[0]`` to ``scan_out[7]``
     - M5
     - the x of the scan inputs, at y 0.042
     -
     -

The pulse detector abuts the west edge, which carries the record interface
alone. The clock enters from the north and the reset from the east, so the
top reaches both with the detector flush against the block and no
feedthrough in the detector.

Abutment with the pulse detector
--------------------------------

The pulse detector abuts the west edge. It launches ``rec_valid`` and
``rec_data`` from registers on ``clk_core`` and captures ``rec_ready`` on the
same clock. The block's constraints leave the detector these shares of the
cycle, counted from the block's mean register clock arrival (see Clock):

.. list-table:: Budgets of the detector's side
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - External delay
     - What it covers
   * - ``rec_valid``, ``rec_data``
     - 445 ps max, 0 min
     - The detector's clock to output and its wire to the pin
   * - ``rec_ready``
     - 500 ps max, 0 min
     - The wire from the pin and the detector's setup

For direct abutment, the detector's east-edge pins must sit on M4 at exactly
the y positions of the west pins in the pin plan. Nothing else uses the west
edge, so the detector can sit flush against the block without feedthroughs.

Orientation
-----------

The block may be placed in R0, MX, MY or R180. Never rotate it by 90
degrees, because the kit's rows and gates have one direction. The outline is
a whole number of rows and sites, so once its origin sits on the top's
placement grid, every allowed orientation keeps it there. Timing, views and
budgets do not depend on the orientation.

.. list-table:: Port edges in each orientation
   :header-rows: 1
   :widths: 12 14 18 26 14 16

   * - Orientation
     - Records
     - Calls, ``rst_n``
     - ``clk_core``, ``scan_en``, ``scan_in``
     - ``scan_out``
     - Detector
   * - R0
     - west
     - east
     - north
     - south
     - west
   * - MX
     - west
     - east
     - south
     - north
     - west
   * - MY
     - east
     - west
     - north
     - south
     - east
   * - R180
     - east
     - west
     - south
     - north
     - east

A copy mirrored about the Y axis (MY, or R180) has its record pins on the
east edge at the same y, and its call and reset pins on the west edge. Its
detector must then abut the east edge, and its calls leave westward toward
the read buffer. Every x coordinate of the block becomes 270.648 - x. The
clock pin stays at x 135.324, on the centre line, while the M9 supply straps
move (see Power). A
copy mirrored about the X axis (MX, or R180) has its clock and scan inputs on
the south edge and its scan outputs on the north edge, and every y becomes
170.100 - y, so the record pins span y 78.792 to 91.272, in reverse order,
and the call pins y 75.672 to 82.008 with ``rst_n`` at y 73.752.

Choose the orientation of each quadrant from the side of its detector:

- a quadrant whose detector lies west of the caller uses R0, or MX where you
  want the scan inputs on the south side
- a quadrant whose detector lies east of the caller, as in a chip mirrored
  about its vertical centre line, uses MY, or R180 where you want the scan
  inputs on the south side

Where all four quadrants keep the detector on the west, every copy can be R0.

Clock
-----

``clk_core`` enters at the middle of the north edge (M5, x 135.324). The tree
inside the block has eight clock gates near its root and 848 buffers, and
reaches 5,209 flops and the seven SRAM clock pins. The insertion delay below runs from the
``clk_core`` pin to each register clock pin, midway between the early and
late arrival with OCV, as the sign-off measures it, with a BUFx4 driving the
pin.

.. list-table:: Insertion delay from the clk_core pin, run recovery (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS 0.63 V 100 C
     - TT 0.70 V 25 C
     - FF 0.77 V 0 C
   * - Flops, mean (5,209 pins)
     - 388.2
     - 294.6
     - 241.5
   * - Flops, min to max
     - 295.7 to 429.1
     - 220.9 to 321.8
     - 179.4 to 261.6
   * - Flops, spread
     - 133.4
     - 100.8
     - 82.2
   * - Port registers, mean (203 flops)
     - 419.8
     - 316.0
     - 257.7
   * - Port registers, from the flop mean
     - +21.9 to +39.7
     - +12.2 to +26.6
     - +7.2 to +19.8
   * - SRAM clock pins (7)
     - 294.5 to 344.6
     - 217.9 to 255.2
     - 174.7 to 207.1
   * - Slew at the pin behind BUFx4
     - 28.6
     - 19.8
     - 15.3

The port registers are the flops that the record and call ports reach through
logic alone. The sign-off command checks them too, counting 220 registers,
and found the worst within 39.7 ps (SS), 26.6 ps (TT) and 19.8 ps (FF) of the
mean, against its limit of 55.6 ps (5% of the period). It found the clock pin
slew of every flop at 30.4 ps or less at TT.

The block's port budgets count from the mean flop arrival, not from the
``clk_core`` pin. Balance the top's tree so that the mean arrival inside the
block (388.2 ps behind the pin at SS) lines up with the clock at the
detector's registers and at the read buffer. In other words, treat the pin as
a sink with that insertion delay. The Liberty views carry no clock tree path
arcs, so where your clock tree tool reads the insertion delay of a block from
its Liberty, give it the mean above instead. Drive the pin with a slew no
worse than the BUFx4 of the table.

The same pin carries the 10 ns shift clock in scan shift (see Scan).

Reset
-----

``rst_n`` is synchronous and active low, and enters on the east edge (M4,
y 96.348), above the call pins. The block registers it once before it
reaches the logic. Hold it low for at least 4 rising edges of ``clk_core`` with the clock running. While
it is low, ``rec_ready`` and ``call_valid`` are low, because the raw
``rst_n`` is ANDed into both. After it rises, ``rec_ready`` rises within 4
cycles.

.. list-table:: What a reset does
   :header-rows: 1
   :widths: 50 50

   * - Cleared
     - Kept
   * - Every pipeline stage, buffer and counter. The open burst, closed
       without calls. Calls and responses not yet sent. Every snapshot. The
       registers, to the reset values of the interface specification
       (``control`` bit 0 = 1, P1, P2, P3 and the error counters = 0)
     - The emission tables ``E_wa`` and ``E_ipd``, except a table write still
       inside the block when ``rst_n`` falls. A write is inside until 8
       cycles after the first later cycle in which ``rec_ready`` is high.

The emission tables are unknown after power-up, so configuration records in
the record stream must write them before the first pulse. A response whose
first word was sent before a reset may lose its second word, and the receiver
must drop such a first word.

Drive ``rst_n`` from a register on ``clk_core`` near the east edge. The
constraints give it 180 ps of input delay after the mean clock arrival. The
AND of ``call_valid`` stands by the egress registers near the middle of the
die, so the raw ``rst_n`` runs in to the middle and back out to
``call_valid``, and that path has +79.1 ps of setup slack at SS in run
recovery.

Timing at the boundary
----------------------

The slacks below are the worst paths of each port group in functional mode,
with the external delays of the constraints (0 for every minimum delay), in
run recovery. They are the margins that the block leaves you. A top that
takes more than its budget, or that clocks the detector or the read buffer
away from the block's mean arrival, spends them.

.. list-table:: Worst slack of the port paths, func mode, run recovery (ps)
   :header-rows: 1
   :widths: 22 14 13 13 13 13 12

   * - Ports
     - Budget outside
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS / TT
     - Hold FF
   * - ``rec_valid``, ``rec_data``
     - 445 in
     - +147.7
     - +287.3
     - +366.5
     - +65.6 / +41.6
     - +22.9
   * - ``rec_ready``
     - 500 out
     - +158.7
     - +217.7
     - +253.0
     - +152.0 / +100.8
     - +71.4
   * - ``call_ready``
     - 555 in
     - +45.1
     - +180.4
     - +254.8
     - +68.4 / +48.8
     - +33.1
   * - ``call_valid``, ``call_data``
     - 610 out
     - +79.1
     - +128.2
     - +156.5
     - +142.3 / +101.9
     - +80.1
   * - ``rst_n``
     - 180 in
     - +79.1
     - +128.2
     - +156.5
     - +42.3 / +37.1
     - +31.5
   * - ``scan_in``
     - 222 in
     - +620.7
     - +695.1
     - +735.9
     - +39.1 / +28.8
     - +13.6
   * - ``scan_out``
     - 222 out
     - +532.7
     - +607.8
     - +652.1
     - +192.5 / +132.4
     - +98.0

The worst record input path runs from ``rec_valid`` to the enable of the
ingress clock gate. The worst call output path is the raw ``rst_n`` to
``call_valid``. The hold margin of ``scan_in`` (+13.6 ps at FF, from
``scan_in[7]`` into the scan input of a traceback register) is the thinnest,
then that of ``rec_valid`` and ``rec_data`` (+22.9 ps), so you must not drive
these ports from a register clocked earlier than the block's mean arrival.
The Liberty views give these margins within 2 ps (see Views), so you can time
the boundary with them or flat. Paths that touch the SRAMs are estimates (see
Views), but none of the worst paths in the table starts or ends at one.

Power
-----

The block takes its supplies on M9 straps only, which are its supply pins.
They run north to south, VDD from y 1.071 to 169.029 um and VSS from y 1.040
to 169.060 um, 1.0 um wide, each net at a pitch of 5.4 um, with VDD and VSS
interleaved 2.7 um apart.

.. list-table:: Supply pins, run recovery
   :header-rows: 1
   :widths: 14 12 37 37

   * - Net
     - Straps
     - Centres in R0 (um)
     - Centres in MY or R180 (um)
   * - VDD
     - 50
     - x 2.380 to 266.980
     - x 3.668 to 268.268
   * - VSS
     - 49
     - x 5.080 to 264.280
     - x 6.368 to 265.568

Connect every strap of both nets. The abstract obstructs M1 to M9 over the
whole outline (see Routing and keep-outs), so your grid must land on the
straps from above, through V9 from the Pad layer.

The sign-off solved the static drop on the final database at TT with the
workload's activity (69.36 mW, about 99 mA a rail at 0.7 V), with ideal
supplies at the M9 straps. The specification allows 2.5% on each rail for the
whole path from the supply to the cells, and the drops of the levels add. The
top may therefore take what the block leaves.

.. list-table:: Static drop budget, TT, workload activity, run recovery
   :header-rows: 1
   :widths: 20 26 27 27

   * - Rail
     - Drop inside the block
     - Share left to the top
     - At 0.7 V
   * - VDD
     - 0.559% (3.91 mV)
     - 1.941%
     - 13.6 mV
   * - VSS
     - 0.781% (5.47 mV)
     - 1.719%
     - 12.0 mV

The SRAM powers in these figures are the specification's estimates (2.0 mW
for each 256x128, 1.6 mW for each 64x256 and 1.2 mW for each 256x32 macro),
so the drop is an estimate too. The power reports that ``make power`` writes
from the final database of run recovery give 69.22 mW at TT and 62.63 mW at SS
over the workload, and 12.60 mW at TT with the clock running and no records,
of which 12.10 mW is SRAM power.

Routing and keep-outs
---------------------

Inside the block, signals are routed on M2 to M7, with no net above M7. The
supplies use the M1 and M2 rails, M8 straps over the SRAMs only, and the M9
straps. The LEF abstract nevertheless obstructs M1 to M9 over the whole
outline, so you must route every top signal around the block. The Pad layer
is the only layer left free above it.

The core is inset by 1.080 um (four rows) on every side. No cell of the block
lies in that margin, and the M9 straps stop 1.071 um short of the north and
south edges. The block's own pin channel blockages lie inside the core and do
not concern you. Keep your cells and wires out of the outline, reach each pin
on its own layer straight across its edge, and leave the west pin window
(y 78.828 to 91.308) and the east pin window (y 88.092 to 96.348) free for
those wires.

Scan
----

The block has full scan over 8 chains. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. The flops of the kit have only a QN output, so the data
is inverted at each flop. A chain of even length returns the pattern as it
was shifted in, and one of odd length returns it inverted.

.. list-table:: Scan chains, run recovery
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Flops
     - Output after a full shift
   * - 0
     - 652
     - As shifted in
   * - 1 to 7
     - 651 each
     - Inverted

.. list-table:: Scan modes
   :header-rows: 1
   :widths: 16 20 16 48

   * - Mode
     - ``clk_core``
     - ``scan_en``
     - Notes
   * - func
     - 1,111 ps
     - 0
     - Held low by case analysis. The scan inputs of the flops are still
       timed, with 222 ps of each cycle on each side of the scan ports.
   * - shift
     - 10 ns (100 MHz)
     - 1
     - Drives the SE pin of every flop and the test enable of every clock
       gate, so every region is clocked while the chains shift. The scan
       ports get 2,000 ps on each side.

In shift at SS, the sign-off of run recovery found +7,732 ps of setup
slack from the scan inputs and +7,644 ps to the scan outputs, and its
worst hold (+27.3 ps) lies between two flops of a chain. Sign-off holds
``scan_en`` constant in both modes, at 0 in func and at 1 in shift, and does
not time it. The final stage report of the run frees it in shift on a budget
of 2,000 ps, and there the ``scan_en`` tree to every SE pin leaves +6,281.6 ps
of setup at SS. Change ``scan_en`` only while the clock is stopped or runs at
the shift period.

Views
-----

``make views`` writes the hand-off views from the final database. One session
writes the LEF, the netlist, the GDS and the parasitics. Then the Liberty
views of each mode and corner and the SDC of each mode and corner are written
in a session of their own, which reads that corner's Liberty alone. The views
of run recovery were written by ``make views`` of commit 8ba13a1 from its final
database, beside the sign-off command, and the views check read them back and
passed 84 of 84 items. With three sessions at a time on one thread each,
``make views`` takes about 30 minutes, check included. Set ``VIEWS_JOBS=6`` to
write the six Liberty sessions at once (about 2.5 GB of memory each).

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Corner
     - Notes
   * - ``basecaller.lef``
     - none
     - Abstract with the pins of the pin plan and M1 to M9 obstructed over
       the whole outline
   * - ``basecaller_<corner>_early.lib``, ``basecaller_<corner>_late.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - Port timing of func mode from flat timing on the corner's SPEF, with
       the block's clock tree and its 5% OCV inside every arc
   * - ``basecaller_<corner>_shift_early.lib``,
       ``basecaller_<corner>_shift_late.lib``
     - SS, TT, FF as above
     - Port timing of shift mode, made in the same way at the 10 ns test
       clock, with setup and hold on ``scan_en``
   * - ``basecaller_<corner>.spef``
     - one RC set
     - The same nominal parasitics in all three files (see below)
   * - ``basecaller.v``
     - none
     - Final netlist with the scan chains and the tree, without fill and tap
       cells
   * - ``basecaller_<mode>_<corner>.sdc``
     - SS, TT, FF, for func and shift
     - The sign-off constraints of the mode as sign-off holds them at that
       corner, with the port budgets referred to the register that lies
       nearest the mean clock arrival at that corner
   * - ``basecaller.gds``
     - none
     - The seven SRAMs are empty cells, because the kit's SRAM macros have
       an abstract and no layout. Real SRAM layouts with the same LEF must
       replace them before the GDS is complete.

Reading the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~

Read the views of the mode that you time, both views of the corner, the
early one for hold and the late one for setup:

.. list-table:: Liberty views by mode
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Setup (``read_liberty -max``)
     - Hold (``read_liberty -min``)
   * - func
     - ``basecaller_<corner>_late.lib``
     - ``basecaller_<corner>_early.lib``
   * - shift
     - ``basecaller_<corner>_shift_late.lib``
     - ``basecaller_<corner>_shift_early.lib``

For func at SS, for example:

.. code-block:: tcl

   read_liberty -max basecaller_SS_late.lib
   read_liberty -min basecaller_SS_early.lib

Both modes' views describe the same cell, ``basecaller``, with the same pins,
so your netlist stays the same when you change mode.

Every arc starts at the ``clk_core`` pin and already contains the block's
clock tree and its OCV derates (5%, and 10% on the SRAMs). Set the derate of
the ``basecaller`` cell to 1.0 at the top, so that your own OCV is not
applied to it a second time:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */basecaller]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */basecaller]

Each input carries a setup and a hold constraint to ``clk_core`` over the
clock pin's slew and its own slew. Each output carries the clock-to-output
delay and slew over the clock pin's slew and its load, and ``rst_n`` carries
a combinational arc to ``rec_ready`` and ``call_valid``. The early view holds
the shortest delays and the late view the longest, and both hold the same
constraints. The pin capacitance of each input is the load of its net inside
the block, 6.2 fF on ``clk_core`` and 0.6 to 1.7 fF on the others at SS.

In the func views ``scan_en`` has no arcs, because func holds it at 0. In the
shift views it has a setup and a hold constraint to ``clk_core``, which cover
the SE pin of every flop and the test enable of every clock gate. At SS they
are 1,210 to 1,269 ps of setup and 280 to 294 ps of hold over the grid,
because ``scan_en`` drives a large tree. The scan inputs are constrained at
the first flop of their chain and the scan outputs are timed from the last.
The other ports keep the arcs that they have in func, timed at the 10 ns
clock.

The shift SDC holds ``scan_en`` at 1, as sign-off does. With that constant
and the kit's model of the clock gate, OpenSTA passes no rising clock edge
through the open clock gates, so flat timing of the block leaves every gated
register untimed, the ends of every chain among them. The shift views are therefore made, and checked, with
``scan_en`` free on its budget of 2,000 ps. Inside the view the clock gates
play no part, so a top that holds ``scan_en`` at 1 still times every other
shift arc. Remove that case analysis if you want the ``scan_en`` arcs
themselves timed.

The grid of each corner contains the slews that the specification's driver
(BUFx4) gives on these pins and the loads of 4 and 12 fF. The shift views
use the same grid:

.. list-table:: Characterisation grid
   :header-rows: 1
   :widths: 16 34 26 24

   * - Corner
     - ``clk_core`` slew, from BUFx12, BUFx4, BUFx2 (ps)
     - Input slew (ps)
     - Output load (fF)
   * - SS
     - 15.5, 26.6, 40.2
     - 11.2, 14.8, 29.6
     - 4, 12, 24
   * - TT
     - 10.9, 18.2, 26.9
     - 7.8, 9.8, 19.5
     - 4, 12, 24
   * - FF
     - 8.7, 13.9, 20.2
     - 6.1, 7.4, 14.9
     - 4, 12, 24

The ``clk_core`` net holds 6.2 fF of wire and pins at SS between its pin and
the root buffer. A driver at the top sees that load through the wire's
resistance, while a Liberty pin is a lumped load. On the database of run
closure, whose net ran about 130 um and held 17.6 fF, arcs timed from an
ideal ramp at the pin put the clock about 6 ps late through the view, and the
port slacks read up to 6.4 ps off. The clock arcs are therefore timed with
each of the three buffers driving the real net, and the buffer's own delay on
the lumped pin is taken off them. With one of these drivers, or one of
similar strength, the clock reaches the block's registers at the same time
through the view as in flat timing.

Accuracy of the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port slack read through the views at one corner may differ from flat
timing by at most 2 ps either way, and the views check fails beyond that.
The differences that remain are these:

- The values are written to 0.001 ps.
- The specification's clock driver and loads lie on the grid, so they are
  read without interpolation. The input slews lie between the points of the
  lightest and the heaviest input, 4.3 ps apart at SS, and are interpolated
  linearly.
- Each pin has one capacitance, the larger of rise and fall, which moves a
  BUFx4 by less than 0.1 ps.
- An input pin is a lumped load in the view, so the driver's delay and slew
  come out a little too large and the data arrives late. This is the largest
  term, 0.7 ps at SS on the heaviest input net.

These add up to less than 1 ps on this layout. The lumped-input term grows
with the length of the net from the pin to the block's input buffer, so the
limit of 2 ps leaves room for a pin plan with port nets up to about twice as
long.

The views check of run recovery measured these differences of slack, the
view's less the flat one, over all 117 ports that carry arcs:

.. list-table:: Liberty views against flat timing, run recovery (ps)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Setup, view minus flat
     - Hold, view minus flat
   * - SS
     - -0.29 to 0.00
     - 0.00 to +0.59
   * - TT
     - -0.26 to 0.00
     - 0.00 to +0.42
   * - FF
     - -0.22 to 0.00
     - 0.00 to +0.32

The largest differences are on ``rec_data[51]``, whose hold reads 0.59 ps
better through the views at SS (flat +100.3 ps) and whose setup reads 0.29 ps
worse. In the views of release 1.0 the same comparison read hold up to 82.7 ps
and setup up to 42.7 ps better than flat timing.

For shift, the views check times the shift views against flat timing with
the shift SDC and ``scan_en`` free, in the same way and with the same limit
of 2 ps. In run recovery it measured these differences over all 118 ports
that carry arcs in shift, ``scan_en`` included:

.. list-table:: Shift Liberty views against flat timing, run recovery (ps)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Setup, view minus flat
     - Hold, view minus flat
   * - SS
     - -0.29 to 0.00
     - 0.00 to +0.59
   * - TT
     - -0.26 to 0.00
     - 0.00 to +0.42
   * - FF
     - -0.22 to 0.00
     - 0.00 to +0.32

The ranges are those of func, with the largest differences again on
``rec_data[51]`` (``rec_data[16]`` for hold at TT), because the scan ports
and ``scan_en`` lie well inside them. The views check failed, as it must,
on a late SS shift view whose ``scan_out[5]`` clock-to-output was made 20 ps
faster (``scan_out[5] setup flat +7745.7, view +7765.7``, on the views of
run recovery).

Constraints
~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, and the
register nearest that mean differs between corners. Use the SDC of the mode
and corner that you time, after reading that corner's SPEF. The views check
times every port flat with each of the six files and with the sign-off
constraints, and in run recovery they agreed within 0.01 ps at every corner,
over 234 port paths in func and 236 in shift, with the same reference
register as sign-off. In shift both are timed with ``scan_en`` free (see
Reading the Liberty views).

.. list-table:: Reference register of the port budgets, run recovery
   :header-rows: 1
   :widths: 14 43 43

   * - Corner
     - func
     - shift
   * - SS
     - ``u_config/response_entry[0][10]$_DFFE_PP_/CLK``
     - ``u_ingress/issued_overlap_q[0]$_SDFF_PN0_/CLK``
   * - TT
     - ``u_traceback/queue_entry[4][9]$_DFFE_PP_/CLK``
     - ``u_ingress/bank_q$_SDFFE_PN1P_/CLK``
   * - FF
     - ``u_traceback/work_first_index[6]$_DFFE_PP_/CLK``
     - ``u_ingress/burst_count[1]$_SDFFE_PP0P_/CLK``

The SPEF of the three corners is one nominal extraction, because the kit has
one rules file, so flat timing at SS and FF also runs on nominal RC. The SRAM
macros have typical timing models only. The same typical arcs stand in every
corner, derated by 10% instead of 5%, so every figure that rests on an SRAM
arc, and the SRAM powers behind the drop, are estimates. The DRC and LVS of
run recovery took the SRAMs as black boxes with their LEF pins.
