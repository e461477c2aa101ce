Base caller plan
================

The base caller (top module ``basecaller``) turns the pulse records of one
quadrant into base calls. It runs one step of a 64-state Viterbi decoder per
pulse for the open burst of a well, saves the well's metrics at the burst's
overlap point so that the next burst of that well resumes from them, traces the
survivors back from the best state when the burst ends, and sends one call word
per pulse in falling position order. The block is flat on ASAP7 with seven SRAM
macros and is timed at 900 MHz (``clk_core``, 1,111 ps) at SS 0.63 V 100 C. It
has two modes, ``func`` and ``shift``, and one size parameter,
``METRIC_WIDTH`` (12 planned, 11 accepted if trial synthesis needs the area).
You will find everything that is seen at the ports in the interface
specification, which this plan does not repeat.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Job
     - Macros
   * - Ingress
     - Skid buffer with lookahead, record decode, burst rules
     -
   * - Configuration
     - Address decode, penalty and control registers, error counters, read
       responses
     -
   * - Branch metric
     - Table reads, label sums, match bits, partial sums
     - 2 x fakeram7_256x32 (``E_wa``, ``E_ipd``)
   * - ACS array
     - 64 add-compare-select units with their metric, partial-sum and
       decision registers, load mux
     -
   * - Minimum search
     - 64-way modulo minimum with index, three stages
     -
   * - Metric store
     - Snapshot, valid bit and color history of each well, read and write
       schedule
     - 3 x fakeram7_64x256
   * - Survivor store
     - Bank schedule for decision words and colors
     - 2 x fakeram_256x128
   * - Traceback
     - State loop, color store, call assembly
     -
   * - Egress
     - Arbiter of calls and read responses, skid buffer
     -

Each SRAM and each clock gate is instantiated through a wrapper module. The
project's models of the three macro types overwrite on a write and give X on
``rd_out`` after a cycle without a read, so that no logic can rely on a held
output.

Pipeline
~~~~~~~~

A record leaves the ingress skid buffer into six stages.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - D decode
     - Decodes the record, applies the burst rules of the interface
       specification (section Bursts), counts errors, forms the table indexes
       ``wa`` and ``q``, and schedules the snapshot read when the record opens
       a burst.
   * - T table read
     - Reads ``E_wa[wa]`` and ``E_ipd[q]``, one port each.
   * - L label sums
     - Takes the two table words, forms the four label sums ``e(L0)``, and
       forms ``m1`` and ``m2`` from the colors of the well's two previous
       pulses.
   * - P partial sums
     - Forms the 64 partial sums ``e(L0) + P1[m1][L1](L0) + P2[m2][L2](L0)``,
       saturated at 255, into registers inside the ACS units.
   * - A ACS step
     - Adds ``P3[d](L0)`` to the partial sum with saturation, adds the
       predecessor metrics, compares, selects and writes the metric registers
       through the load mux. In the cycle before a burst's first step it loads
       the snapshot or zero metrics instead (the well switch).
   * - W survivor write
     - Writes the 128-bit decision word and the pulse's color into survivor
       bank ``k mod 2`` of burst ``k``, at address = position.

Because all terms are non-negative, saturating at P and again at A gives the
same branch metric as the single saturation of the interface specification.
SRAM read data is used in the cycle after the read. A stall holds stages D to A
together, and a table read that a stall hits is repeated.

A configuration record travels the same stages in a separate slot, in stream
order with the pulses around it (see Configuration). Penalty writes act at
stage P. P is the first stage that reads a penalty (P1 and P2 there, P3 one
stage later in A). When a write acts, the pulse just ahead of it is in A and
reads P3 in that cycle, before the write takes effect at the clock edge, and
the pulses further ahead have read all their penalties already. The pulses
behind the write read the new values. Penalty writes therefore take effect in
stream order.

ACS loop
~~~~~~~~

The ACS step is a one-cycle loop and carries no timing exception. Each unit
reads four predecessor metrics from across the array (64 x 4 x 12 = 3,072
wires), adds the four branch metrics, compares the four candidates modulo
``2^W``, selects, and passes the load mux into its metric register. Four other
loads sit on the metric registers:

- the minimum search, whose first stage reads all 64 metrics in the load cycle
  after a burst's last step, while they still hold the final values
- the snapshot write into the three metric banks at the overlap position
- the snapshot load, which enters through the load mux
- the scan path, which takes each flop's output to the next flop of its chain

The minimum search and the bank inputs are driven from a buffer after the
register output, so that their wires do not load the trellis net.

Trellis
-------

The state after a pulse is ``s = 16*L0 + 4*L1 + L2``. ``L0`` is the label of
the pulse and ``L1``, ``L2`` the labels of the two pulses before it (0
incorporation, 1 branch, 2 stick, 3 merged pulse). The predecessors of ``s``
are ``p(s,d) = 4*(s mod 16) + d`` for ``d = 0..3``, where ``d`` is the label of
the pulse three back. ``d`` is also the state's 2-bit decision, and a step
writes 128 decision bits.

The branch metric of candidate ``d`` into ``s`` is the 8-bit saturating sum
``E_wa[wa](L0) + E_ipd[q](L0) + P1[m1][L1](L0) + P2[m2][L2](L0) + P3[d](L0)``,
with the indexes and match bits defined in the interface specification,
section Branch metrics. ``m1`` is set when ``L1`` emitted a base and the pulse
one back has the current color, and ``m2`` likewise for ``L2`` and the pulse
two back. The match bits are formed once a pulse, outside the loop. Because P3
depends on ``d``, the four candidates of a state differ and each state makes
its own decision.

The requirements ask for a state made of the label and the last two called
bases. A history of bases has no fixed fan-in (a state after an incorporation
would have sixteen predecessors, one after a branch four), so it cannot be
built as a radix-4 array. The label history is used instead, and ``m1`` and
``m2`` restore the base context through P1 and P2. The interface
specification states this departure in section Decoder.

Path metrics are ``W = METRIC_WIDTH`` bits wide and computed modulo ``2^W``. A
value ``x`` precedes ``y`` when bit ``W-1`` of ``(x - y) mod 2^W`` is set. Ties
go to the lowest ``d``, and in the minimum search to the lowest state. The
compare is correct while the candidates of one well spread by less than
``2^(W-1)``. Any state reaches any other in three steps, and branch metrics
are at least 0. Each metric therefore lies between the smallest metric of
three steps earlier and that value plus 3 x 255 = 765. A candidate adds one
more branch metric, and candidates spread by at most 765 + 255 = 1,020. That is
below 2,048 at 12 bits and below 1,024 at 11 bits, with 4 to spare. A fresh
burst starts with no spread, and a loaded snapshot already meets the bound.

Bursts, snapshots and survivors
-------------------------------

Snapshots
~~~~~~~~~

The metric store keeps one snapshot per well in three fakeram7_64x256 banks,
addressed by well slot. A snapshot holds the 64 metrics, 768 bits at 12 bits,
and bank ``b`` holds bits ``256b`` to ``256b+255``. The word is in array row
order, with bits ``48g + 12k`` to ``48g + 12k + 11`` holding ``M[g + 16k]``
(see ACS array density), so that each bank holds the rows placed beside it. At
11 bits the word has 704 bits and bank 2 uses 192 of its 256.

Each well also has a valid bit and 6 bits of color history in flip-flops. The
history is the colors of the well's pulses one and two back as ``m1`` and
``m2`` see them, each with a presence bit. The banks are full at 12 bits, so
the history is kept beside the valid bit. A burst with ``fresh``, or of a well
without a valid snapshot, starts with zero metrics and an empty history.

A snapshot is written in the cycle in which the overlap pulse is in stage A,
from the metric registers before its step, together with the history. It is
read in the cycle before the load of the next burst of that well. Each bank
has one port. When a read and a write fall in the same cycle, which can happen
only when the overlap pulse is the last pulse of its burst, the write goes
first and the read waits one cycle. A read thus returns the last snapshot
written.

Survivor banks and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Burst ``k`` writes survivor bank ``k mod 2``, one decision word per step at
address = position. The color store takes the pulse's color at the same
address in the same cycle. It is 2 x 256 x 2 bits of flip-flops under the
survivor bank schedule, which keeps a color until traceback has used it.

When burst ``k`` ends, the minimum search finds the start state in three
stages. Traceback then reads bank ``k mod 2`` one word a cycle from the last
position down. At each position it emits ``L0`` of its state and steps to
``4*(s mod 16) + d``. It sends a call for each position before the overlap
position, or for each position when the burst has no overlap pulse. Bursts
are traced in order, and the calls of two bursts do not interleave.

Burst ``k+2`` writes the bank that traceback ``k`` reads. Its writes climb from
address 0 while the reads descend. Burst ``k+2`` is therefore admitted to stage
A only when its first write (address 0) cannot come before traceback ``k`` has
read address 0. A stopped ``call_ready`` stalls traceback, and through this
rule the ACS step and ingress.

Throughput
~~~~~~~~~~

With 256-pulse bursts that repeat 32 pulses, each burst brings 224 new pulses
in 256 steps, plus stall cycles. The requirement of 0.85 new pulses per cycle
allows 263 cycles a burst (224/263 = 0.852, while 224/264 = 0.848), which is 7
stall cycles. The plan spends at most 4 of them:

- 1 cycle for the snapshot load at each well switch
- up to 3 cycles at the bank turn. Traceback ``k`` holds its bank for three
  minimum-search stages, one cycle of read latency and one cycle per
  position, 4 cycles beyond the burst's steps. Burst ``k+1`` takes its
  load cycle and its steps, 1 cycle beyond its steps. With bursts of equal
  length, burst ``k+2`` waits at most 4 - 1 = 3 cycles.

That gives 260 cycles a burst and 224/260 = 0.862 new pulses per cycle. The
workload run of the testbench prints the measured value as
``FIGURE new_pulses_per_cycle``. A shorter burst ``k+1`` or a stopped
``call_ready`` lengthens the wait, which the throughput requirement does not
cover.

Configuration
-------------

Configuration records share the record stream and act in stream order.
Stage D gives each one a slot, which travels down the pipeline with the pulses
and acts at the stage that owns its target.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Target
     - Stage
     - Reason
   * - ``E_wa``, ``E_ipd``
     - T, read data at L
     - The slot takes the table's port in the cycle in which a pulse would
       read it, so lookups and writes never collide.
   * - P1, P2, P3
     - P
     - The first stage that reads a penalty (see Pipeline).
   * - ``control``, ``status``, ``err_*``
     - D
     - Burst state and counters change at D, where a read sees every record
       before it and none after it.

A read slot carries its data to the end of the pipeline, where its two response
words enter a buffer in egress. A credit count at D admits a read only when
that buffer has room for both words, and a read thus never waits inside the
pipeline. A read without a credit holds the stream at D until a response leaves
egress. Because slots keep their order, responses leave in the stream order of
the reads. The egress arbiter mixes calls and responses freely but sends the
two words of a response back to back. The address map and the reset value of
each register are given in the interface specification, section Address map.

Clocks, reset and scan
----------------------

Clock
~~~~~

``clk_core`` is the only functional clock, 1,111 ps in ``func`` and 10 ns in
``shift``, with an uncertainty of 33 ps for setup and 8 ps for hold. Records
and calls are synchronous to it, so the block has no synchronizer and no
clock-domain crossing. Port budgets count from the mean clock arrival, and the
port registers at the west and east edges therefore sit on leaves balanced to
the mean insertion delay. The tree is built for the specification's clock-pin
slew limit of 60 ps at the typical corner.

Reset
~~~~~

``rst_n`` is synchronous and active low. It is registered once at the west
edge, and that register drives the internal reset. The raw port is also ANDed
with the ``rec_ready`` and ``call_valid`` registers, so that neither port can
transfer a word in a cycle in which ``rst_n`` is low. What reset clears and
what it keeps is given in the interface specification, section Reset. Inside
the block this means that the snapshot valid bits and color histories are
cleared, and the SRAM contents are left as they are.

A synchronous reset cannot reach a flop behind a closed gate, and each gate
enable is therefore ORed with the output of the reset register. Counting the
rising edges at which ``rst_n`` is low:

1. Edge 1 loads the reset register.
2. In the low phase after edge 1 the gates' latches take the enables and open.
3. Edge 2 clocks every region with reset asserted and clears it, the ready and
   valid registers behind ``rec_ready`` and ``call_valid`` included.

Until edge 2 has cleared those registers, only the raw ``rst_n`` in the AND
keeps the ports closed, so ``rst_n`` must still be low at edge 2. A reset of
one edge would let a record transfer at edge 2 into a buffer that the same
edge clears. Two edges are therefore the least that works, and the 4 of the
interface specification leave two to spare. The reset register follows
``rst_n`` up one edge after it rises, and ``rec_ready`` rises one edge later.

Clock gating
~~~~~~~~~~~~

Each region below has one ICG cell near the root of the tree, with
``scan_en`` on its test enable. Control bit 0 at 0 holds every gate open.

.. list-table::
   :header-rows: 1
   :widths: 26 44 12 18

   * - Region
     - Contents
     - Flops
     - Clocked under load
   * - ACS array
     - Metric registers (768), partial-sum registers (512), decision register
       (128)
     - 1,410
     - each cycle
   * - Branch metric
     - Table words, label sums, pulse fields of T, L and P
     - 400
     - each cycle
   * - Minimum search
     - Three stages of the 64-way minimum
     - 380
     - at burst ends
   * - Traceback and color store
     - Color store (1,024), state, position, call register
     - 1,090
     - each cycle
   * - Survivor and metric store control
     - Snapshot valid bits (64), color history (384), bank schedule
     - 500
     - each cycle
   * - Configuration registers
     - P1 to P3 (640), control, error counters, read slot
     - 790
     - on configuration records
   * - Ingress data
     - Skid buffer and lookahead data, decode registers
     - 230
     - each cycle
   * - Egress
     - Skid buffer, response buffer, arbiter
     - 200
     - each cycle
   * - Always-on
     - Reset register, ingress handshake, burst state, the registers that
       form the gate enables
     - 100
     - always

The counts are estimates from the register widths of each unit, about 5,100
flops in all, until trial synthesis gives the real ones. The ACS array is one
region under one gate. The loop's launch and capture flops are then leaves of
one balanced subtree, and its 20 ps skew budget does not include the root.
Paths between two regions carry the skew of two subtrees, 40 ps, on top of
the budget of the path.

Idle power
~~~~~~~~~~

At idle the clock runs, no records arrive and control bit 0 keeps its reset
value of 1. Only the root, the eight gates and the always-on flops are then
clocked, and the ratio of idle to full-load standard-cell power is
``R = P_idle / P_full`` with the terms below::

    P_idle = f (E_root + N_gate E_gate + N_on E_ff) + P_leak
    P_full = f (E_root + N_gate E_gate + N_run E_ff + E_tree) + P_logic + P_leak

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Term
     - Value
     - Basis
   * - ``f``
     - 0.9 GHz
     - ``clk_core``
   * - ``E_ff``
     - 1.6 fJ
     - Clock energy of one scan flop per cycle with its data held. SDFHx1 LVT
       at TT takes about 1.1 fJ inside, 0.24 fJ for its 0.49 fF clock pin,
       and the rest goes to its leaf wire.
   * - ``E_gate``
     - 2 fJ
     - One ICG with its enable low, its clock pin included
   * - ``E_root``
     - 37 fJ
     - About 150 um of trunk wire at 0.145 fF/um, eight gate clock pins and
       six buffers
   * - ``N_gate``
     - 8
     - Clock gating table
   * - ``N_on``
     - 100
     - Always-on flops
   * - ``N_run``
     - 3,930
     - Flops clocked under load, all regions but the minimum search and the
       configuration registers
   * - ``P_leak``
     - 0.1 mW
     - About 58,000 cells at TT with SLVT at its 25% cap. SLVT cells leak
       about ten times as much as LVT cells in the kit's Liberty.
   * - ``E_tree``, ``P_logic``
     - left out
     - The gated subtrees and the logic only add to full load. Leaving them
       out makes ``R`` an upper bound.

This gives 0.29 mW at idle against at least 5.8 mW at full load, and ``R``
is at most 5%. The 15% target would be reached only with about 500 flops
clocked at idle, five times the always-on list. The ratio is an estimate
until the project's idle power script measures both powers on the final
netlist with the workload's activity, at the typical corner of the power
check.

Scan
~~~~

The block has full scan over 8 chains balanced within one flop, about 640 flops
a chain at the estimated count. The chains are stitched by location after
placement. ``scan_en`` drives the test enable of the ICGs, which keeps the
gated regions shifting in ``shift``. ASAP7 scan flops (SDFH, SDFL) have only a
QN output and no reset. The RTL therefore uses synchronous reset only, with no
asynchronous reset anywhere, and a chain inverts its data at each flop. The
scan shift simulation takes the expected output from the stitched chain order
with its inversions. The kit's flow lists ``SDF*`` and ``ICG*`` cells as
don't-use, and the synthesis settings must take them off that list.

Floorplan
---------

Die size
~~~~~~~~

The die is a rectangle 1.6 wide to 1 high, sized for 48% utilization of
macros, cells and taps over the core. The macros take 8,180 um² (three
fakeram7_64x256 of 33.25 x 46.8 um, two fakeram_256x128 of 16.72 x 84 um, two
fakeram7_256x32 of 8.36 x 42 um). Counting the units with their prefix
adders, six compares a state, 256 saturating P3 adds and hold buffers at the
1,152 SRAM inputs gives about 58,000 cells and 6,000 um². Taps add about
175 um². The core is then (8,180 + 6,000 + 175) / 0.48 = 29,900 um², which is
507 rows (136.89 um) high and 219.0 um wide.

The cell area, and with it the die, is an estimate until trial synthesis
reports the area by unit. Set ``METRIC_WIDTH`` from that report first, then
the outline, which is fixed at RTL freeze. When the area changes, the west
logic region takes up the difference and the columns east of it move.

Regions
~~~~~~~

Data flows from west to east. Coordinates are for the estimated die.

.. list-table::
   :header-rows: 1
   :widths: 20 17 22 41

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Table macros
     - 0 to 8.36
     - 0 to 42 (``E_wa``), 94.89 to 136.89 (``E_ipd``)
     - fakeram7_256x32 MY, pins east. ``rec_*``, ``clk_core`` and ``rst_n``
       pins on the west edge between them
   * - West logic
     - 8.36 to 36, and 36 to 69.25 above and below bank 1
     - full height
     - Ingress, configuration, branch metric
   * - Metric bank 1
     - 36 to 69.25
     - 45.05 to 91.85
     - fakeram7_64x256 MY, pins east
   * - West pin channel
     - 69.25 to 79.25
     - full height
     - Pins and hold buffers of bank 1
   * - ACS array
     - 79.25 to 126.25
     - full height
     - 16 rows of four ACS units, minimum search
   * - East pin channel
     - 126.25 to 136.25
     - full height
     - Pins and hold buffers of banks 0 and 2
   * - Metric banks 0 and 2
     - 136.25 to 169.5
     - 0 to 46.8 (bank 0), 90.09 to 136.89 (bank 2)
     - fakeram7_64x256 R0, pins west
   * - Store control
     - 136.25 to 169.5
     - 46.8 to 90.09
     - Survivor and metric store control, valid bits, color history
   * - Survivor bank 0
     - 169.5 to 186.22
     - 0 to 84
     - fakeram_256x128 MY, pins east
   * - Traceback channel
     - 186.22 to 202.3
     - 0 to 84
     - Traceback, color store, hold buffers of both survivor banks
   * - Survivor bank 1
     - 202.3 to 219.02
     - 0 to 84
     - fakeram_256x128 R0, pins west
   * - North-east
     - 169.5 to 219.02
     - 84 to 136.89
     - Egress, ``call_*`` pins on the east edge

ASAP7's fakeram has all its signal pins on its left edge, on M4. A macro in R0
therefore faces west and one in MY faces east, and the macros keep one of
these two orientations so that their pins face the logic they serve. Three
64x256 banks stacked (140.4 um) are taller than the die, so the banks bracket
the array. Bank 1 stands on the west side at mid-height, banks 0 and 2 on the
east side at the south and north edges, and each faces the third of the array
rows whose metrics it holds. Macros stand flush with the core edge where rows
beside them would be too short for taps, and survivor bank 0 abuts metric
bank 0 for the same reason. The 128 decision wires reach the survivor banks
over metric bank 0 on M6.

Pin channels
~~~~~~~~~~~~

A 64x256 bank has 256 + 256 + 6 + 3 = 521 signal pins (``rd_out``,
``wd_in``, ``addr_in``, and ``clk``, ``ce_in``, ``we_in``) on its 46.8 um pin
edge. They sit on consecutive M4 tracks at the M4 pitch of 0.048 um in the
ASAP7 technology LEF. Each 256-bit group fills 12.3 um of the edge with no
free M4 track inside it. Two things must fit in front of the edge.

- Hold buffers. Each of the 264 inputs needs about four buffers (see Timing
  budgets). The 1,024 buffers of the ``wd_in`` group are kept in the 45.5 rows
  in front of the group, so their chains add no vertical wiring. With BUFx2
  (0.27 um wide, the smallest buffer outside the kit's don't-use list) they
  take 1,024 x 0.27 / 45.5 = 6.1 um of each row, or 10.1 um at the kit flow's
  placement density of 60%.
- Fan-out. The wires of both 256-bit groups turn onto vertical tracks in the
  channel to reach the rows they serve, which spread over the bank's height.
  Spread evenly over 46.8 um, the worst horizontal cut is crossed by 256
  wires. A 10 um channel offers 208 M5 tracks (pitch 0.048 um) and 156 M7
  tracks (pitch 0.064 um), of which the fan-out uses 70%.

Each metric bank therefore gets a 10 um channel on its pin edge. The survivor
banks place their pins six M4 tracks apart (0.288 um), and their 512 hold
buffers per bank need only about 1.7 um of the traceback channel at 60%. The
table macros' 75 pins are sparser still and need no channel beyond the west
logic.

ACS array density
~~~~~~~~~~~~~~~~~

The 64 ACS units are arranged in 16 rows of four. Row ``g`` holds the states
with ``s mod 16 = g`` (``g``, ``g+16``, ``g+32``, ``g+48``), which read the
same four predecessors ``4g`` to ``4g+3``. Each metric ``M[j]`` therefore runs
from row ``j mod 16`` to row ``j >> 2`` as one 12-bit bus that ends in the four
units of one row. The 3,072 trellis connections thus become 64 buses, 768 wires
in all. With the rows in index order from south to north, a horizontal cut
through the array crosses at most 32 buses (384 wires), the longest bus spans
12 rows, and all buses together span 300 row pitches.

A row is 136.89 / 16 = 8.56 um high. Across a 47 um array the worst cut has 979
M5 and 734 M7 tracks, of which the trellis uses 22%. The buses take 12 x 300 x
8.56 = 30,800 um of vertical wire and at most 768 x 47 = 36,100 um of
horizontal wire, 14% of the M4 to M7 tracks over the array. The trellis thus
leaves room for the local wiring of the cells at a normal density. The array is
sized for 60% cell density. Its cells (about 55 um² a unit for 22 flops, four
8-bit saturating adds, four 12-bit adds, six 12-bit compares and the select and
load muxes, and about 300 um² for the minimum search) come to about 3,800 um².
At 60% density over the 136.89 um height that gives a width of 46 um, rounded
to 47 um. A denser array would not shorten the longest bus, which is set by the
array's height. The cell area is an estimate until trial synthesis, and the
first placement judges the density by congestion and wire length.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 42 36 12

   * - Edge
     - Ports
     - Place
     - Layer
   * - West
     - ``rec_valid``, ``rec_ready``, ``rec_data[63:0]``, ``clk_core``,
       ``rst_n``
     - y 42 to 94.89, between the table macros
     - M4
   * - East
     - ``call_valid``, ``call_ready``, ``call_data[31:0]``
     - y 84 to 136.89, north of survivor bank 1
     - M4
   * - North
     - ``scan_en``, ``scan_in[7:0]``
     - x 8.36 to 136.25
     - M5
   * - South
     - ``scan_out[7:0]``
     - x 8.36 to 136.25
     - M5

Power grid
----------

Cell rails run on M1 along the rows, 0.018 um wide at 0.54 um pitch per
net. Signals route on M1 to M7 and supplies use M8 and M9 only. VDD and
VSS straps, 0.4 um wide, run north-south on M9 at 5.4 um pitch per net and
east-west on M8 at 10.8 um pitch per net. The M9 straps are the block's
supply pins over their full length, and the grid is fed through them. The M8
straps tie the M9 straps together. Via stacks join the rails to each M9 strap
of their net that crosses them, and the macros' M4 supply stripes to each M9
strap that crosses the macro.

The limit is a static drop of 2.5% on each rail, 17.5 mV at the 0.7 V
typical corner of the power check, with the macro powers of the requirements
(2.0 mW for each 256x128, 1.6 mW for each 64x256 and 1.2 mW for each 256x32,
11.2 mW in all). The densest cell load is the ACS array. Its clocked flops
(2.6 mW), logic (2.8 mW) and trellis wires (1.3 mW) come to an estimated
6.7 mW over 6,434 um², or 1.04 uW/um², which is taken with margin as
``J = 1.5 uW/um²``.

- A rail serves 0.54 um of row height and carries ``i = J x 0.54 /
  0.7 V = 1.16 uA`` per um of length.
- The kit's extraction rules give ``r`` = 31.3 ohm/um for the M1 rail.
- A via stack from M1 to M9 (V1 to V8, one cut each) has ``R_stack`` =
  97.9 ohm in the kit's RC values.
- With straps of one net at pitch ``p``, each stack feeds a length ``p`` of
  rail, and the drop at the middle between two stacks is ``i p (R_stack + r
  p / 8)``.

The drop reaches 17.5 mV at ``p = 51 um``. The pitch of 5.4 um is set instead
by the macros, because each macro must be crossed by a strap of both nets and
the narrowest (fakeram7_256x32) is 8.36 um wide. At 5.4 um the rail drop is
0.7 mV. A fakeram7_256x32 draws 1.7 mA through its 55 VDD stripes, and with a
single M9 strap over it each M4 to M9 stack (46.3 ohm) carries 31 uA, a drop
of 1.4 mV. The estimated drop is thus below 2 mV on each rail, well inside
17.5 mV. These figures are estimates until sign-off measures the drop with
the workload's power.

Threshold voltages
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Flavor
     - Use
     - Limit
   * - LVT
     - Default for all logic
     - none
   * - SLVT
     - ACS loop and port paths that miss timing in LVT
     - 25% of cells (requirements)
   * - RVT
     - Paths with slack, hold buffers, configuration registers and the
       always-on list
     - none

An RVT hold buffer covers the same hold margin with fewer cells, and RVT on
the always-on list and the configuration registers cuts idle leakage. The
project's scripts measure the SLVT share and the utilization.

Timing budgets
--------------

The budgets are at SS with 5% OCV derates on cells and nets and 10% on the
SRAMs, which have typical views only. Figures that rest on the SRAM arcs are
therefore estimates. A port budget covers the port register's clock-to-output
or setup time and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Path
     - Budget (ps)
     - Derivation
   * - ACS loop
     - about 910
     - 1,111 less 33 uncertainty, 55 OCV, 20 skew and about 90 for the scan
       flop's clock-to-output and setup (SDFHx1 LVT at SS). Wire 120, adds
       180, compare 220, select 60 and load mux 40 take 620, which leaves
       about 290 ps.
   * - Partial sum to candidate
     - about 910
     - The P3 saturating add, then the loop's add, compare, select and load
       mux, launched and captured inside the ACS gate. The P3 add runs beside
       the 120 ps of trellis wire.
   * - SRAM read to register
     - about 730
     - 1,111 less 33, 55 OCV, 20 skew, 240 for the SRAM's 218 ps clock to
       ``rd_out`` with its 10% derate, and about 30 setup
   * - ``rec_*`` inputs
     - 633
     - 1,111 - 445 - 33, to a register at the west edge
   * - ``rec_ready``
     - 578
     - 1,111 - 500 - 33, from a register at the west edge through the AND
       with ``rst_n``
   * - ``call_*`` outputs
     - 468
     - 1,111 - 610 - 33, from a register at the east edge, ``call_valid``
       through the AND with ``rst_n``
   * - ``call_ready``
     - 523
     - 1,111 - 555 - 33, into the egress skid buffer only
   * - ``rst_n`` input delay
     - 240
     - The raw ``rst_n`` reaches ``call_valid`` across the die, which leaves
       1,111 - 33 - 610 = 468 for the input delay and the route. About 185
       for the repeated wire (0.8 ps/um at SS with the late derate) and 40
       for the input buffer, the AND and the output buffer (estimates) leave
       243, set to 240. The ``rec_ready`` path then has 338 and the reset
       register 838.
   * - Between gated regions
     - path less 40
     - The skew of two subtrees on top of the path's budget

Hold is repaired and checked at each corner, SS and FF alike, with 8 ps of
uncertainty. Each fakeram input needs 50 ps of hold in the macros' Liberty,
which takes about four BUFx2 at 11 to 15 ps each at FF. The floorplan leaves
room for them in the pin channels.

Figures still to be measured
----------------------------

No flow run stands behind the figures of this plan yet. They come from the
kit's LEF, Liberty and extraction files and from the counts above, and each
is replaced by the run named here.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Figure
     - Estimate
     - Replaced by
   * - Cells and cell area
     - 58,000 cells, 6,000 um²
     - Trial synthesis, by unit
   * - Die
     - 219.0 x 136.9 um
     - Trial synthesis area, fixed at RTL freeze
   * - Flops
     - 5,100
     - Trial synthesis
   * - ACS array width and density
     - 47 um, 60%
     - First placement, congestion and wire length
   * - Idle to full-load ratio
     - at most 5%
     - The idle power script on the final netlist
   * - Static IR drop
     - below 2 mV per rail
     - Sign-off with the workload's power
   * - ``rst_n`` route to ``call_valid``
     - 225 ps
     - Placed timing at SS
