Base caller integration notes
=============================

The base caller is a hard block of 270.648 x 170.100 um on ASAP7, one copy
per quadrant of the chip. Each copy takes the pulse records of its quadrant's
pulse detector at its west edge and sends base calls from its east edge to the
read buffer across the quadrant. It runs on ``clk_core`` alone, at 1,111 ps in
functional mode and 10 ns in scan shift, with the detector on the same clock,
so records cross without a synchronizer. What the block does at its ports is
given in the interface specification.

Every figure here comes from run closure (commit 27aa32d), one
``make signoff`` from a clean checkout with an empty build folder, from its
final database with extracted parasitics, and from the hand-off views written
from that database (see Views). The timing figures use the
sign-off constraints with 5% OCV, a BUFx4 driving every input and the sign-off
loads on the outputs. The sign-off command ended that run with this verdict::

    SIGNOFF PASS basecaller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the run ended with ``6 passed, 0 failed``. One of them holds
the clock skew over the ACS metric registers to the budget that the plan
derives (section Clock skew budget of the ACS loop), 38.5 ps at SS and
480.2 ps at FF, and run closure measured 25.0 ps and 15.0 ps. That skew stays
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

``clk_core`` enters on the west edge (M4, y 86.604). The tree inside the
block has eight clock gates near its root and 824 buffers, and reaches 5,209
flops and the seven SRAM clock pins. The insertion delay below runs from the
``clk_core`` pin to each register clock pin, midway between the early and
late arrival with OCV, as the sign-off measures it, with a BUFx4 driving the
pin.

.. list-table:: Insertion delay from the clk_core pin, run closure (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS 0.63 V 100 C
     - TT 0.70 V 25 C
     - FF 0.77 V 0 C
   * - Flops, mean (5,209 pins)
     - 404.4
     - 305.8
     - 250.5
   * - Flops, min to max
     - 305.1 to 441.9
     - 226.9 to 334.8
     - 184.1 to 276.6
   * - Flops, spread
     - 136.8
     - 107.9
     - 92.5
   * - Port registers, mean (203 flops)
     - 427.8
     - 324.4
     - 266.7
   * - Port registers, from the flop mean
     - -2.6 to +34.6
     - -5.6 to +28.9
     - -7.2 to +25.9
   * - SRAM clock pins (7)
     - 307.4 to 369.4
     - 226.8 to 277.0
     - 182.1 to 226.6
   * - Slew at the pin behind BUFx4
     - 65.5
     - 43.8
     - 31.3
   * - Clock tree path arcs of the Liberty view, min and max
     - 273.2, 421.5
     - 207.8, 324.5
     - 169.3, 270.6

The port registers are the flops that the record and call ports reach through
logic alone. The sign-off command checks them too, counting 220 registers,
and found the worst within 34.6 ps (SS), 28.9 ps (TT) and 25.9 ps (FF) of the
mean, against its limit of 55.6 ps (5% of the period). It found the clock pin
slew of every flop at 30.3 ps or less at TT.

The block's port budgets count from the mean flop arrival, not from the
``clk_core`` pin. Balance the top's tree so that the mean arrival inside the
block (404.4 ps behind the pin at SS) lines up with the clock at the
detector's registers and at the read buffer. In other words, treat the pin as
a sink with that insertion delay. The clock tree path arcs of the Liberty
views (273.2 ps and 421.5 ps at SS) do not give that mean, so do not balance
to them. Where your clock tree tool reads the insertion delay of a block from
its Liberty, give it the mean above instead. Drive the pin with a slew no
worse than the BUFx4 of the table.

The same pin carries the 10 ns shift clock in scan shift (see Scan).

Reset
-----

``rst_n`` is synchronous and active low, and enters on the west edge (M4,
y 85.164). The block registers it once before it reaches the logic. Hold it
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
has 28.3 ps of setup slack at SS in run closure.

Timing at the boundary
----------------------

The slacks below are the worst paths of each port group in functional mode,
with the external delays of the constraints (0 for every minimum delay), in
run closure. They are the margins that the block leaves you. A top that
takes more than its budget, or that clocks the detector or the read buffer
away from the block's mean arrival, spends them.

.. list-table:: Worst slack of the port paths, func mode, run closure (ps)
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
     - +69.7
     - +228.7
     - +321.2
     - +77.3 / +43.6
     - +24.0
   * - ``rec_ready``
     - 500 out
     - +196.0
     - +260.4
     - +297.1
     - +163.0 / +108.3
     - +76.4
   * - ``call_ready``
     - 555 in
     - +45.2
     - +174.6
     - +248.9
     - +108.0 / +72.2
     - +51.6
   * - ``call_valid``, ``call_data``
     - 610 out
     - +28.3
     - +92.4
     - +128.6
     - +180.3 / +131.0
     - +102.3
   * - ``rst_n``
     - 180 in
     - +28.3
     - +92.4
     - +128.6
     - +29.7 / +23.3
     - +18.8
   * - ``scan_in``
     - 222 in
     - +621.5
     - +683.0
     - +719.0
     - +35.7 / +20.1
     - +14.9
   * - ``scan_out``
     - 222 out
     - +516.8
     - +588.5
     - +629.4
     - +106.8 / +71.4
     - +48.6

The worst record input path runs from ``rec_valid`` to the enable of the
ingress clock gate. The worst call output path is the raw ``rst_n`` to
``call_valid``. The hold margins of ``scan_in`` (+14.9 ps at FF, into the scan
input of an ingress register) and of ``rst_n`` (+18.8 ps at FF) are the
thinnest, so you must not drive these ports from a register clocked earlier
than the block's mean arrival. Time hold at the boundary flat, because the
Liberty views overstate it (see Views). Paths that touch the SRAMs are
estimates (see Views), but none of the worst paths in the table starts or
ends at one.

Power
-----

The block takes its supplies on M9 straps only, which are its supply pins.
They run north to south from y 1.071 to 169.029 um, 1.0 um wide, each net at
a pitch of 5.4 um, with VDD and VSS interleaved 2.7 um apart.

.. list-table:: Supply pins, run closure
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
workload's activity (69.49 mW, about 99 mA a rail at 0.7 V), with ideal
supplies at the M9 straps. The specification allows 2.5% on each rail for the
whole path from the supply to the cells, and the drops of the levels add. The
top may therefore take what the block leaves.

.. list-table:: Static drop budget, TT, workload activity, run closure
   :header-rows: 1
   :widths: 20 26 27 27

   * - Rail
     - Drop inside the block
     - Share left to the top
     - At 0.7 V
   * - VDD
     - 0.584% (4.09 mV)
     - 1.916%
     - 13.4 mV
   * - VSS
     - 0.639% (4.47 mV)
     - 1.861%
     - 13.0 mV

The SRAM powers in these figures are the specification's estimates (2.0 mW
for each 256x128, 1.6 mW for each 64x256 and 1.2 mW for each 256x32 macro),
so the drop is an estimate too. The power reports that ``make power`` writes
from the final database of run closure give 69.35 mW at TT and 62.74 mW at SS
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
(y 77.004 to 90.828) and the east pin window (y 87.180 to 90.348) free for
those wires.

Scan
----

The block has full scan over 8 chains. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. The flops of the kit have only a QN output, so the data
is inverted at each flop. A chain of even length returns the pattern as it
was shifted in, and one of odd length returns it inverted.

.. list-table:: Scan chains, run closure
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

In shift at SS, the sign-off of run closure found +7,733 ps of setup slack
from the scan inputs and +7,628 ps to the scan outputs, and its worst hold
(+19.0 ps) lies between two flops of a chain. The ``scan_en`` tree to every SE
pin leaves +6,247.4 ps of setup at SS in shift (final stage report of the
run). The constraints time ``scan_en`` only as a constant 0 in func and as a
10 ns input in shift, so change it only while the clock is stopped or runs at
the shift period.

Views
-----

The hand-off views of run closure were written from its final database by
``make views`` at commit 48f0b18. Each corner is written in a session that
reads that corner's Liberty alone, extracts the parasitics and times the
block on them, and the SDC of each mode is written in a session of its own at
SS.

.. list-table:: Hand-off views, run closure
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
     - Timing models of func mode, each timed on the SPEF of its corner and
       written without a driver on the inputs. ``scan_en`` is left free, so
       it carries setup and hold arcs like the other inputs. Shift is not
       modelled.
   * - ``basecaller_SS.spef``, ``_TT``, ``_FF``
     - one RC set
     - The same nominal parasitics in all three files (see below)
   * - ``basecaller.v``
     - none
     - Final netlist with the scan chains and the tree, without fill and tap
       cells
   * - ``basecaller_func.sdc``, ``basecaller_shift.sdc``
     - written at SS
     - The sign-off constraints of each mode as the timer held them, with
       ``scan_en`` at 0 in func and at 1 in shift, the OCV derates, a BUFx4
       on every input, the sign-off loads, and the port delays referred to a
       register clock pin near the mean arrival at SS
   * - ``basecaller.gds``
     - none
     - The seven SRAMs are empty cells, because the kit's SRAM macros have
       an abstract and no layout. Real SRAM layouts with the same LEF must
       replace them before the GDS is complete.

The views check of run closure read every view back and passed (35 passed,
0 failed). It times every port path (234 of them) flat, on the delivered
netlist and SPEF, and again through the Liberty view of each corner.

Note that the Liberty views carry one clock-to-output arc per output and the
late-derated delays, so port hold read through them is optimistic against
flat timing. The check printed these differences of slack, the view's less
the flat one:

.. list-table:: Liberty views against flat timing, port paths, run closure (ps)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Setup, view minus flat
     - Hold, view minus flat
   * - SS
     - +1.2 to +42.7
     - +23.9 to +82.7
   * - TT
     - +0.8 to +34.0
     - +15.5 to +64.2
   * - FF
     - +1.0 to +27.9
     - +11.6 to +49.5

The worst is +82.7 ps, on the hold of ``call_data[18]`` at SS (flat
+249.4 ps, view +332.1 ps), and setup through the views is optimistic too, by
up to 42.7 ps. The views check judges only the slack sign. It fails a port
path where the view gives it another sign than flat timing and the flat slack
lies more than 10 ps from zero, so a view that passes can still overstate a
margin by the amounts above. Until views with min and max arcs exist, time
hold at the boundary flat, with the delivered netlist and SPEF. The SPEF of
the three corners is one nominal extraction, because the kit has one rules
file, so flat timing at SS and FF also runs on nominal RC.

The SRAM macros have typical timing models only. The same typical arcs stand
in the SS, TT and FF views, derated by 10% instead of 5% in the constraints,
so every figure that rests on an SRAM arc, and the SRAM powers behind the
drop, are estimates. The DRC and LVS of run closure took the SRAMs as black
boxes with their LEF pins.
