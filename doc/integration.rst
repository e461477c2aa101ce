Base caller integration notes
=============================

The base caller is a hard block of 270.648 x 170.100 um on ASAP7, one copy
per quadrant of the chip. Each copy takes the pulse records of its quadrant's
pulse detector at its west edge and sends base calls from its east edge to the
read buffer across the quadrant. It runs on ``clk_core`` alone, at 1,111 ps in
functional mode and 10 ns in scan shift, with the detector on the same clock,
so records cross without a synchronizer. What the block does at its ports is
given in the interface specification.

Every figure here comes from run p3_banks (commit b185797), the last run from
a clean checkout to GDS and the hand-off views, and from its final database
with extracted parasitics. The timing figures use the sign-off constraints
with 5% OCV, a BUFx4 driving every input and the sign-off loads on the
outputs. The sign-off command passed on the database of that run. The block
is not signed off yet, because the clock skew over the ACS metric registers is
26.3 ps at SS against the plan's 20 ps budget. That skew stays inside the
block and does not change anything described here.

Outline and ports
-----------------

The outline is 5,012 sites wide and 630 rows high. The core is inset by four
rows (1.080 um) on every side, and no cell of the block lies outside it. The
signal pins sit at the die edge as shapes of 0.084 x 0.024 um on M4 (west and
east) and 0.024 x 0.084 um on M5 (north and south), every one on a grid of
0.096 um along its edge. Placement moved the pins toward their logic, so the
bits of a bus are not in index order. The LEF view and the final database
place every pin at the same point.

.. list-table:: Ports by edge, run p3_banks
   :header-rows: 1
   :widths: 9 38 7 8 24 14

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span along the edge (um)
     - Pitch (um)
   * - West
     - ``rec_valid``, ``rec_ready``, ``rec_data[63:0]``, ``clk_core``,
       ``rst_n``
     - M4
     - 68
     - y 78.060 to 91.404
     - 0.096, 72 slots left empty
   * - East
     - ``call_valid``, ``call_ready``, ``call_data[31:0]``
     - M4
     - 34
     - y 87.180 to 90.348
     - 0.096, no gap
   * - North
     - ``scan_in[0]`` at x 12.012, ``scan_in[1]`` at 21.324, then
       ``scan_en``, ``scan_in[2]``, ``[7]``, ``[4]``, ``[5]``, ``[3]``,
       ``[6]``
     - M5
     - 9
     - x 12.012 to 59.724, the last seven from x 59.148
     - 0.096
   * - South
     - ``scan_out[0]`` at x 30.732, then ``scan_out[1]``, ``[7]``, ``[6]``,
       ``[5]``, ``[4]``, ``[3]``, ``[2]``
     - M5
     - 8
     - x 30.732 to 59.724, the last seven from x 59.148
     - 0.096

The west and east pins are listed below from south to north, by the y of the
pin's centre. Each pin reaches 0.084 um into the block from its edge.

.. list-table:: West pins, run p3_banks
   :header-rows: 1
   :widths: 10 15 10 15 10 15 10 15

   * - y (um)
     - Pin
     - y (um)
     - Pin
     - y (um)
     - Pin
     - y (um)
     - Pin
   * - 78.060
     - ``rec_data[29]``
     - 81.900
     - ``rec_data[24]``
     - 85.452
     - ``rec_data[25]``
     - 87.756
     - ``rec_data[48]``
   * - 78.156
     - ``rec_data[27]``
     - 82.476
     - ``rec_data[13]``
     - 85.740
     - ``rst_n``
     - 88.620
     - ``rec_data[36]``
   * - 78.252
     - ``rec_data[3]``
     - 82.572
     - ``rec_data[10]``
     - 85.836
     - ``rec_data[28]``
     - 88.716
     - ``rec_data[38]``
   * - 78.444
     - ``rec_data[2]``
     - 82.668
     - ``rec_data[4]``
     - 85.932
     - ``rec_data[31]``
     - 88.812
     - ``rec_data[41]``
   * - 78.924
     - ``rec_data[5]``
     - 82.860
     - ``rec_data[8]``
     - 86.028
     - ``rec_data[51]``
     - 88.908
     - ``rec_data[42]``
   * - 79.212
     - ``rec_data[30]``
     - 83.148
     - ``rec_data[21]``
     - 86.124
     - ``rec_ready``
     - 89.004
     - ``rec_data[37]``
   * - 79.404
     - ``rec_data[9]``
     - 83.532
     - ``rec_data[7]``
     - 86.220
     - ``rec_data[20]``
     - 89.772
     - ``clk_core``
   * - 79.500
     - ``rec_data[1]``
     - 83.628
     - ``rec_data[22]``
     - 86.316
     - ``rec_valid``
     - 89.868
     - ``rec_data[39]``
   * - 80.076
     - ``rec_data[33]``
     - 83.724
     - ``rec_data[32]``
     - 86.412
     - ``rec_data[55]``
     - 89.964
     - ``rec_data[40]``
   * - 80.172
     - ``rec_data[11]``
     - 83.820
     - ``rec_data[14]``
     - 86.508
     - ``rec_data[53]``
     - 90.444
     - ``rec_data[61]``
   * - 80.268
     - ``rec_data[52]``
     - 84.108
     - ``rec_data[26]``
     - 86.604
     - ``rec_data[50]``
     - 90.540
     - ``rec_data[57]``
   * - 80.844
     - ``rec_data[15]``
     - 84.684
     - ``rec_data[6]``
     - 86.892
     - ``rec_data[45]``
     - 90.924
     - ``rec_data[34]``
   * - 81.036
     - ``rec_data[0]``
     - 84.780
     - ``rec_data[18]``
     - 87.084
     - ``rec_data[43]``
     - 91.020
     - ``rec_data[58]``
   * - 81.132
     - ``rec_data[23]``
     - 84.876
     - ``rec_data[62]``
     - 87.276
     - ``rec_data[44]``
     - 91.116
     - ``rec_data[56]``
   * - 81.228
     - ``rec_data[54]``
     - 84.972
     - ``rec_data[63]``
     - 87.468
     - ``rec_data[49]``
     - 91.212
     - ``rec_data[35]``
   * - 81.516
     - ``rec_data[19]``
     - 85.068
     - ``rec_data[12]``
     - 87.564
     - ``rec_data[46]``
     - 91.308
     - ``rec_data[59]``
   * - 81.708
     - ``rec_data[16]``
     - 85.164
     - ``rec_data[17]``
     - 87.660
     - ``rec_data[47]``
     - 91.404
     - ``rec_data[60]``

.. list-table:: East pins, run p3_banks
   :header-rows: 1
   :widths: 10 15 10 15 10 15 10 15

   * - y (um)
     - Pin
     - y (um)
     - Pin
     - y (um)
     - Pin
     - y (um)
     - Pin
   * - 87.180
     - ``call_data[18]``
     - 88.044
     - ``call_data[7]``
     - 88.908
     - ``call_data[21]``
     - 89.772
     - ``call_data[10]``
   * - 87.276
     - ``call_data[23]``
     - 88.140
     - ``call_data[13]``
     - 89.004
     - ``call_data[8]``
     - 89.868
     - ``call_data[14]``
   * - 87.372
     - ``call_valid``
     - 88.236
     - ``call_data[19]``
     - 89.100
     - ``call_data[20]``
     - 89.964
     - ``call_data[24]``
   * - 87.468
     - ``call_data[29]``
     - 88.332
     - ``call_data[2]``
     - 89.196
     - ``call_data[15]``
     - 90.060
     - ``call_data[30]``
   * - 87.564
     - ``call_ready``
     - 88.428
     - ``call_data[22]``
     - 89.292
     - ``call_data[5]``
     - 90.156
     - ``call_data[6]``
   * - 87.660
     - ``call_data[26]``
     - 88.524
     - ``call_data[3]``
     - 89.388
     - ``call_data[9]``
     - 90.252
     - ``call_data[25]``
   * - 87.756
     - ``call_data[27]``
     - 88.620
     - ``call_data[31]``
     - 89.484
     - ``call_data[12]``
     - 90.348
     - ``call_data[0]``
   * - 87.852
     - ``call_data[16]``
     - 88.716
     - ``call_data[28]``
     - 89.580
     - ``call_data[17]``
     -
     -
   * - 87.948
     - ``call_data[1]``
     - 88.812
     - ``call_data[4]``
     - 89.676
     - ``call_data[11]``
     -
     -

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
the y positions of the table of west pins. Note that ``clk_core`` (y 89.772)
and ``rst_n`` (y 85.740) sit among the record pins. With the detector flush
against the block, they must reach the block through the detector as
feedthroughs. Otherwise you must leave a channel between the two blocks for
the top router, and its wire delay then comes out of the budgets above.

Orientation
-----------

The block may be placed in R0, MX, MY or R180. Never rotate it by 90
degrees, because the kit's rows and gates have one direction. The outline is
a whole number of rows and sites, so once its origin sits on the top's
placement grid, every allowed orientation keeps it there. Timing, views and
budgets do not depend on the orientation.

.. list-table:: Port edges in each orientation
   :header-rows: 1
   :widths: 12 22 14 22 14 16

   * - Orientation
     - Records, clock, reset
     - Calls
     - ``scan_en``, ``scan_in``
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

A copy mirrored about the Y axis (MY, or R180) has its record, clock and reset
pins on the east edge at the same y, and its call pins on the west edge. Its
detector must then abut the east edge, its clock and reset come in from the
east, and its calls leave westward toward the read buffer. Every x coordinate
of the block becomes 270.648 - x, which moves the M9 supply straps too (see
Power). A copy mirrored about the X axis (MX, or R180) swaps the scan ports
between north and south, and every y becomes 170.100 - y, so the west pins
span y 78.696 to 92.040 and the east pins y 79.752 to 82.920.

Choose the orientation of each quadrant from the side of its detector:

- a quadrant whose detector lies west of the caller uses R0, or MX where you
  want the scan inputs on the south side
- a quadrant whose detector lies east of the caller, as in a chip mirrored
  about its vertical centre line, uses MY, or R180 where you want the scan
  inputs on the south side

Where all four quadrants keep the detector on the west, every copy can be R0.

Clock
-----

``clk_core`` enters on the west edge (M4, y 89.772). The tree inside the
block has eight clock gates near its root and 808 buffers, and reaches 5,209
flops and the seven SRAM clock pins. The insertion delay below runs from the
``clk_core`` pin to each register clock pin, midway between the early and
late arrival with OCV, as the sign-off measures it, with a BUFx4 driving the
pin.

.. list-table:: Insertion delay from the clk_core pin, run p3_banks (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS 0.63 V 100 C
     - TT 0.70 V 25 C
     - FF 0.77 V 0 C
   * - Flops, mean (5,209 pins)
     - 403.1
     - 305.2
     - 250.4
   * - Flops, min to max
     - 359.7 to 439.3
     - 264.1 to 333.2
     - 208.5 to 274.4
   * - Flops, spread
     - 79.5
     - 69.1
     - 66.0
   * - Port registers, mean (203 flops)
     - 417.4
     - 312.5
     - 253.8
   * - Port registers, from the flop mean
     - -5.2 to +36.2
     - -7.9 to +18.6
     - -9.6 to +10.3
   * - SRAM clock pins (7)
     - 350.1 to 375.7
     - 266.8 to 287.5
     - 214.0 to 240.4
   * - Slew at the pin behind BUFx4
     - 66.7
     - 44.6
     - 32.0
   * - Clock tree path arcs of the Liberty view, min and max
     - 189.2, 375.9
     - 139.8, 280.0
     - 112.1, 225.7

The port registers are the flops that the record and call ports reach through
logic alone. The sign-off command checks them too, counting 220 registers,
and found the worst within 36.2 ps (SS), 38.6 ps (TT) and 39.4 ps (FF) of the
mean, against its limit of 55.6 ps (5% of the period). It found the clock pin
slew of every flop at 33.9 ps or less at TT.

The block's port budgets count from the mean flop arrival, not from the
``clk_core`` pin. Balance the top's tree so that the mean arrival inside the
block (403.1 ps behind the pin at SS) lines up with the clock at the
detector's registers and at the read buffer. In other words, treat the pin as
a sink with that insertion delay. The clock tree path arcs of the Liberty
views are lower than the measured arrivals (375.9 ps at most at SS, against
the flop mean of 403.1 ps), so do not balance to them. Where your clock tree
tool reads the insertion delay of a block from its Liberty, give it the mean
above instead. Drive the pin with a slew no worse than the BUFx4 of the table.

The same pin carries the 10 ns shift clock in scan shift (see Scan).

Reset
-----

``rst_n`` is synchronous and active low, and enters on the west edge (M4,
y 85.740). The block registers it once before it reaches the logic. Hold it
low for at least 4 rising edges of ``clk_core`` with the clock running. While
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
       cycles after every record accepted before it has left the record
       buffer.

The emission tables are unknown after power-up, so configuration records in
the record stream must write them before the first pulse. A response whose
first word was sent before a reset may lose its second word, and the receiver
must drop such a first word.

Drive ``rst_n`` from a register on ``clk_core`` near the west edge. The
constraints give it 180 ps of input delay after the mean clock arrival,
because the raw ``rst_n`` reaches ``call_valid`` across the die, and that path
has 16.3 ps of setup slack at SS in run p3_banks.

Timing at the boundary
----------------------

The slacks below are the worst paths of each port group in functional mode,
with the external delays of the constraints (0 for every minimum delay), in
run p3_banks. They are the margins that the block leaves you. A top that
takes more than its budget, or that clocks the detector or the read buffer
away from the block's mean arrival, spends them.

.. list-table:: Worst slack of the port paths, func mode, run p3_banks (ps)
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
     - +106.0
     - +250.2
     - +332.7
     - +42.7 / +27.1
     - +14.7
   * - ``rec_ready``
     - 500 out
     - +277.1
     - +315.6
     - +337.3
     - +90.2 / +58.8
     - +40.2
   * - ``call_ready``
     - 555 in
     - +37.1
     - +167.6
     - +239.9
     - +104.5 / +80.3
     - +63.3
   * - ``call_valid``, ``call_data``
     - 610 out
     - +16.3
     - +84.7
     - +124.4
     - +223.0 / +155.0
     - +114.0
   * - ``rst_n``
     - 180 in
     - +16.3
     - +84.7
     - +124.4
     - +30.1 / +17.3
     - +10.5
   * - ``scan_in``
     - 222 in
     - +636.0
     - +695.2
     - +727.8
     - +5.0 / +5.9
     - +0.5
   * - ``scan_out``
     - 222 out
     - +476.6
     - +554.0
     - +601.4
     - +122.2 / +82.0
     - +54.1

The worst record input path runs from ``rec_valid`` to the enable of the
ingress clock gate. The worst call output path is the raw ``rst_n`` to
``call_valid``. The thin hold margin of ``scan_in`` (+0.5 ps at FF, into a
metric register's scan input) means that you must not drive the scan inputs
from a register clocked earlier than the block's mean arrival. Paths that
touch the SRAMs are estimates (see Views), but none of the worst paths in the
table starts or ends at one.

Power
-----

The block takes its supplies on M9 straps only, which are its supply pins.
They run north to south from y 1.071 to 169.029 um, 1.0 um wide, each net at
a pitch of 5.4 um, with VDD and VSS interleaved 2.7 um apart.

.. list-table:: Supply pins, run p3_banks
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
workload's activity (69.74 mW, about 100 mA a rail at 0.7 V), with ideal
supplies at the M9 straps. The specification allows 2.5% on each rail for the
whole path from the supply to the cells, and the drops of the levels add. The
top may therefore take what the block leaves.

.. list-table:: Static drop budget, TT, workload activity, run p3_banks
   :header-rows: 1
   :widths: 20 26 27 27

   * - Rail
     - Drop inside the block
     - Share left to the top
     - At 0.7 V
   * - VDD
     - 0.773% (5.41 mV)
     - 1.727%
     - 12.1 mV
   * - VSS
     - 0.639% (4.47 mV)
     - 1.861%
     - 13.0 mV

The SRAM powers in these figures are the specification's estimates (2.0 mW
for each 256x128, 1.6 mW for each 64x256 and 1.2 mW for each 256x32 macro),
so the drop is an estimate too.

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
(y 78.060 to 91.404) and the east pin window (y 87.180 to 90.348) free for
those wires.

Scan
----

The block has full scan over 8 chains. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. The flops of the kit have only a QN output, so the data
is inverted at each flop. A chain of even length returns the pattern as it
was shifted in, and one of odd length returns it inverted.

.. list-table:: Scan chains, run p3_banks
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
       ports and ``scan_en`` get 2,000 ps on each side.

In shift at SS, the sign-off of run p3_banks found +7,747 ps of setup slack
from the scan inputs and +7,588 ps to the scan outputs, and the hold of the
scan inputs is that of func. The ``scan_en`` tree to every SE pin leaves
+6,174.6 ps of setup at SS in shift (final stage report of the run). The
constraints time ``scan_en`` only as a constant 0 in func and as a 10 ns input
in shift, so change it only while the clock is stopped or runs at the shift
period.

Views
-----

The hand-off views are built from the final database of the run. The Liberty
and SPEF views are written once per corner, in a session that reads that
corner's Liberty alone.

.. list-table:: Hand-off views, run p3_banks
   :header-rows: 1
   :widths: 24 22 54

   * - View
     - Corner
     - Notes
   * - ``basecaller.lef``
     - none
     - Abstract with the pins above and M1 to M9 obstructed over the whole
       outline
   * - ``basecaller_SS.lib``, ``_TT``, ``_FF``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - Timing models of func mode only, written without a driver on the
       inputs. ``scan_en`` carries no arc, and shift is not modelled.
   * - ``basecaller_SS.spef``, ``_TT``, ``_FF``
     - one RC set
     - Extracted with the kit's single set of RC rules, so the three files
       hold the same parasitics
   * - ``basecaller.v``
     - none
     - Final netlist with the scan chains and the tree
   * - ``basecaller.sdc``
     - written by the SS session
     - Func mode as the timer held it, with ``scan_en`` at 0, the OCV
       derates, and the port delays referred to the register clock pin
       nearest the mean arrival at SS. It sets no driving cell, and shift is
       not written. Time shift with the project's ``flow/basecaller.sdc`` and
       ``SIGNOFF_MODE`` set to ``shift``.
   * - ``basecaller.gds``
     - none
     - The seven SRAMs are empty cells, because the kit's SRAM macros have
       an abstract and no layout. Real SRAM layouts with the same LEF must
       replace them before the GDS is complete.

The SRAM macros have typical timing models only. The same typical arcs stand
in the SS, TT and FF views, derated by 10% instead of 5% in the constraints,
so every figure that rests on an SRAM arc, and the SRAM powers behind the
drop, are estimates. The DRC and LVS of the run took the SRAMs as black boxes
with their LEF pins.
