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
``METRIC_WIDTH``, which is set to 11 because that width comes nearer the
planned cell count. The RTL also works at 12. You will find everything that is
seen at the ports in the interface specification, which this plan does not
repeat.

Figures marked with a run name were measured in that run (see the run table).
Run place_select_w11 is the synthesis and placement of the design before P3
moved into the ACS array and into four banks. Figures of the frozen RTL come
from run p3_banks.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 43 20 11 11

   * - Unit
     - Job
     - Macros
     - Cells
     - Area (um²)
   * - Ingress
     - Skid buffer, record decode, burst rules, match bits, snapshot valid
       bit and color history of each well, pipeline slots, reset register
     -
     - 4,578
     - 600
   * - Configuration
     - Address decode, P1 and P2 registers, control, status, error counters,
       configuration slot, response queue and read credits
     -
     - 6,117
     - 721
   * - Branch metric
     - Label sums, selection of P1 and P2 by the match bits, 64 partial sums
     - 2 x fakeram7_256x32 (``E_wa``, ``E_ipd``)
     - 6,301
     - 658
   * - ACS array
     - P3 registers and 64 add-compare-select units with their metric,
       partial-sum and decision registers and load mux
     -
     - 85,698
     - 9,147
   * - Minimum search
     - 64-way modulo minimum with index, three stages
     -
     - 9,258
     - 994
   * - Metric store
     - Bank port control, zero load for fresh bursts
     - 3 x fakeram7_64x256
     - 804
     - 78
   * - Survivor store
     - Bank port control for decision words
     - 2 x fakeram_256x128
     - 478
     - 50
   * - Traceback
     - Bank schedule and admission, state loop, color store, call queue and
       call assembly
     -
     - 8,145
     - 1,001
   * - Egress
     - Arbiter of calls and read responses, skid buffer
     -
     - 503
     - 60

Cells and area are those of the synthesized netlist of run place_select_w11,
without the macros. The whole block has 121,913 cells and 13,314 um² of
standard cells. One ACS unit takes 1,339 cells and 142.9 um².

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
       ``wa`` and ``q`` and the match bits ``m1`` and ``m2`` from the color
       history of the well, and marks a first pulse whose well has a
       snapshot.
   * - T table read
     - Reads ``E_wa[wa]`` and ``E_ipd[q]``, one port each.
   * - L label sums
     - Takes the two table words and registers the four saturated label sums
       ``e(L0)`` and the match bits. A first pulse whose well has a snapshot
       reads it from the metric store.
   * - P partial sums
     - Forms the 64 partial sums ``e(L0) + P1[m1][L1](L0) + P2[m2][L2](L0)``,
       saturated at 255, into registers inside the ACS units. A first pulse
       loads the snapshot or zero metrics into the metric registers instead
       of a step (the well switch).
   * - A ACS step
     - Adds ``P3[d](L0)`` to the partial sum with saturation, adds the
       predecessor metrics, compares, selects and writes the metric
       registers. An overlap pulse writes the snapshot from the metrics
       before its step.
   * - W survivor write
     - Writes the 128-bit decision word into survivor bank ``k mod 2`` of
       burst ``k`` and the pulse's color into the color store, both at
       address = position.

Because all terms are non-negative, saturating at L, P and A gives the same
branch metric as the single saturation of the interface specification. SRAM
read data is used in the cycle after the read. Only stage D can hold a
record. Once a slot leaves D it moves one stage a cycle down to W, so no read
in the pipeline is ever stalled.

A first pulse stays in D while one of these holds:

- a pulse left D in the cycle before, because the load of stage P must not
  meet the step of that pulse in stage A
- an overlap pulse left D two cycles before, because its snapshot write in A
  would fall in the cycle of the snapshot read in L
- its survivor bank is not free (see Survivor banks and traceback)

A configuration record travels the same stages in a slot of its own, in
stream order with the pulses around it (see Configuration). Penalty writes
act at stage P, the first stage that reads a penalty (P1 and P2 there, P3 one
stage later in A). P1 and P2 are held in the configuration unit. P3 is held
in the ACS array behind the ACS gate, so that its flops are placed among the
units that read it. It is held in four equal banks of 128 flops, each written
alike: bank c serves the 16 units whose state modulo 16 lies in 4c to 4c+3,
which share their predecessors. With one bank, run route_second had its worst
setup path from P3 into the loop, through about 260 ps of fan-out buffers. The configuration unit decodes the penalty word in stage
L, so that stage P selects the word from a register, and in stage P it drives
the array's P3 write port and reads P3 back from the array. A P3 write opens
the ACS gate for its cycle. When a write acts, the pulse just ahead of it is
in A and reads P3 in that cycle, before the write takes effect at the clock
edge, and the pulses further ahead have read all their penalties already. The
pulses behind the write read the new values. Penalty writes therefore take
effect in stream order.

ACS loop
~~~~~~~~

The ACS step is a one-cycle loop and carries no timing exception. Each unit
reads four predecessor metrics from across the array, adds the four branch
metrics, compares the four candidates modulo ``2^W``, selects, and writes its
metric register. The predecessors ``4g`` to ``4g+3`` are shared by the four
states with ``s mod 16 = g``, so each metric runs as one 11-bit bus to four
units. The trellis is 64 buses, 704 nets with 2,816 loads.

The compare is built in carry-select form. A candidate is the metric plus an
8-bit branch metric, so its upper ``W - 8`` bits are the metric's upper bits
plus the carry out of the low byte. For each of the six pairs the unit
subtracts the upper bits of the two metrics, and the differences minus 2,
minus 1 and plus 1, while the branch metrics still settle. The low-byte
carries of both candidates and the borrow of their low-byte difference then
pick one of the four, whose top bit is the result. A one-hot select takes the
candidate that no other precedes, the lowest ``d`` on ties. The step enable
is folded into that select, and the snapshot load and the hold mux sit on the
other input of the metric register, off the loop.

Three other loads sit on the metric registers:

- the minimum search, whose first stage reads all 64 metrics in the cycle
  after a burst's last step, while they still hold the final values
- the snapshot write into the three metric banks at the overlap position
- the scan path, which takes each flop's output to the next flop of its chain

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
its own decision. The ACS array holds P3 grouped by label, so the 16 units of
one label read one 32-bit register of a bank, four units to each bank.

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
below 1,024 at 11 bits, with 4 to spare, and the testbench's spread case
reaches exactly 1,020. A fresh burst starts with no spread, and a loaded
snapshot already meets the bound.

Bursts, snapshots and survivors
-------------------------------

Snapshots
~~~~~~~~~

The metric store keeps one snapshot per well in three fakeram7_64x256 banks,
addressed by well slot. A snapshot holds the 64 metrics in state order, 704
bits, with bits ``11s`` to ``11s+10`` holding ``M[s]``. Bank ``b`` takes bits
``256b`` to ``256b+255`` of the word padded with zeros to 768 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bank
     - Contents
   * - 0
     - ``M[0]`` to ``M[22]`` and bits 2:0 of ``M[23]``
   * - 1
     - Bits 10:3 of ``M[23]``, ``M[24]`` to ``M[45]`` and bits 5:0 of
       ``M[46]``
   * - 2
     - Bits 10:6 of ``M[46]`` and ``M[47]`` to ``M[63]`` in its low 192 bits.
       The upper 64 bits are written as 0.

Each well also has a valid bit and 6 bits of color history in flip-flops in
ingress, 448 flops in all. The history is the colors of the well's pulses one
and two back as ``m1`` and ``m2`` see them, each with a presence bit. It is
saved when the overlap pulse is decoded. A burst with ``fresh``, or of a well
without a valid snapshot, starts with zero metrics and an empty history.

A snapshot is written in the cycle in which the overlap pulse is in stage A,
from the metric registers before its step. It is read when the first pulse of
the next burst of that well is in stage L, the cycle before its load. All
three banks share one address and one enable, and a write takes the port.
Decode never lets a read fall in the cycle of a write (see Pipeline), so a
read is never pushed back and always returns the last snapshot written.

Survivor banks and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Burst ``k`` after reset writes survivor bank ``k mod 2``, one decision word
per step at address = position. The color store takes the pulse's color at
the same address in the same cycle. It is 2 x 256 x 2 bits of flip-flops in
traceback, under the same bank schedule, which keeps a color until traceback
has used it.

When burst ``k`` ends, the minimum search finds the start state in three
stages. Traceback then reads bank ``k mod 2`` one word a cycle from the last
position down. At each position it emits ``L0`` of its state and steps to
``4*(s mod 16) + d``. It sends a call for each position before the overlap
position, or for each position when the burst has no overlap pulse, through a
call queue of six entries into egress. A read that a full queue stalls is
issued again. Bursts are traced in order, and the calls of two bursts do not
interleave.

Burst ``k+2`` writes the bank that traceback ``k`` reads. Its writes climb from
address 0 while the reads descend, and its first write comes five cycles after
its first pulse is issued at D. Decode therefore issues that pulse only when
the bank is free, which is the case when either holds:

- the bank holds no burst that is still to be traced
- traceback of the bank has fewer than six reads left, and the call queue and
  the egress buffer together have room for every call that it still sends

Only one burst at a time may be admitted to a bank under traceback. While a
burst admitted this way waits for that traceback to finish, or traceback is in
its last six reads, egress holds back the responses that begin to wait then,
so that they cannot take the room counted for calls. A stopped ``call_ready``
stalls traceback, and through this rule the next-but-one burst at D.

Throughput
~~~~~~~~~~

With 256-pulse bursts that repeat 32 pulses, each burst brings 224 new pulses
in 256 steps, plus stall cycles. The requirement of 0.85 new pulses per cycle
allows 263 cycles a burst (224/263 = 0.852, while 224/264 = 0.848), which is 7
stall cycles. The design spends these:

- 1 cycle at each well switch, for the load, or 2 when the last pulse before
  the switch set its burst's overlap position
- no cycle at the bank turn when burst ``k+1`` is at least 6 pulses long and
  as long as burst ``k``.
  Traceback ``k`` starts four cycles after the last step of burst ``k`` and
  reads address 0 one cycle before the first write of burst ``k+2``.

The workload run of the testbench measures 0.8716 new pulses per cycle
(``FIGURE new_pulses_per_cycle``, commit adbc420), which is 224 new pulses in
257 cycles, one lost cycle a well switch. A shorter burst ``k+1`` or a stopped
``call_ready`` lengthens the wait at the bank turn, which the throughput
requirement does not cover.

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
     - The first stage that reads a penalty (see Pipeline). P3 writes and
       reads reach the registers in the ACS array.
   * - ``control``, ``status``, ``err_*``
     - D
     - Burst state and counters change at D, where a read sees every record
       before it and none after it.

A read has its value at stage P, where the address and the 32 data bits enter
a response queue of two entries in the configuration unit. Egress sends each
entry as two words. A credit count at D admits a read only when the queue has
a free entry, and a read thus never waits inside the pipeline. A read without
a credit holds the stream at D until egress takes the second word of an
earlier response. Because slots keep their order, responses leave in the
stream order of the reads. Egress sends the second word of a response first,
so the two words of a response are always back to back. A waiting response
goes when no call waits, or else after one call. New responses are held while
a bank turn counts on the egress room, that is while the traceback reads its
last six positions. A response that waits in a cycle without that hold
reserves its two slots: the room then leaves them out, so no bank turn counts
on them, and the response goes at the next free slot, hold or not. A hold
passes at most 12 calls (6 queued and 6 read) and lasts at most 8 cycles with
``call_ready`` high, and each hold is followed by at least one cycle without
it, since a traceback starts at the earliest one cycle after the previous one
finishes. A response at the head of the queue therefore goes after at most
13 calls, and with ``call_ready`` high within 9 cycles. With the 2 words that
the egress may hold and the 4 cycles from decode to the head of the queue,
this gives the bounds in the interface specification, section Ordering:
19 + 15n words, and 14 + 11n cycles, where an earlier response adds its wait
and its two words. The address map and the reset value of each register are
given in the interface specification, section Address map.

Clocks, reset and scan
----------------------

Clock
~~~~~

``clk_core`` is the only functional clock, 1,111 ps in ``func`` and 10 ns in
``shift``, with an uncertainty of 33 ps for setup and 8 ps for hold. Records
and calls are synchronous to it, so the block has no synchronizer and no
clock-domain crossing. Port budgets count from the mean clock arrival, so the
port registers at the west and east edges must sit on leaves balanced to the
mean insertion delay. The tree must keep the clock-pin slew at 60 ps or less
at the typical corner, which is the sign-off limit for ASAP7. No run has built
the tree yet, so skew, latency and clock slew are not measured.

Reset
~~~~~

``rst_n`` is synchronous and active low. It is registered once in ingress
(``rst_q``), and that register drives the internal reset. The raw port is also
ANDed with the ``rec_ready`` and ``call_valid`` registers, so that neither port
can transfer a word in a cycle in which ``rst_n`` is low. What reset clears and
what it keeps is given in the interface specification, section Reset. Inside
the block this means that the snapshot valid bits are cleared, which retires
every color history as well, and the SRAM contents are left as they are.

A synchronous reset cannot reach a flop behind a closed gate, and each gate
enable is therefore ORed with the inverse of ``rst_q``. Counting the rising
edges at which ``rst_n`` is low:

1. Edge 1 loads ``rst_q`` with 0.
2. In the low phase after edge 1 the gates' latches take the enables and open.
3. Edge 2 clocks every region with reset asserted and clears it, the ready and
   valid registers behind ``rec_ready`` and ``call_valid`` included.

Until edge 2 has cleared those registers, only the raw ``rst_n`` in the AND
keeps the ports closed, so ``rst_n`` must still be low at edge 2. A reset of
one edge would let a record transfer at edge 2 into a buffer that the same
edge clears. Two edges are therefore the least that works, and the 4 of the
interface specification leave two to spare. ``rst_q`` follows ``rst_n`` up one
edge after it rises, and ``rec_ready`` rises one edge later.

Clock gating
~~~~~~~~~~~~

Each region below has one ICGx1 cell near the root of the tree, with
``scan_en`` on its test enable. Every enable is ORed with the inverse of
``rst_q`` and with the inverse of control bit 0, so a 0 in that bit holds every
gate open. The flop counts are taken from the RTL. Synthesis of run p3_banks
gave the same counts, 5,209 flops in all.

.. list-table::
   :header-rows: 1
   :widths: 20 40 28 12

   * - Gate
     - Region
     - Enable
     - Flops
   * - ``u_acs_gate``
     - ACS array: metric (704), partial-sum (512), decision (128) and P3
       (4 x 128) registers
     - Pulse in P or A, P3 write
     - 1,856
   * - ``u_branch_gate``
     - Branch metric: label sums and match bits. Both table macros
     - Pulse in L, table access
     - 34
   * - ``u_search_gate``
     - Minimum search
     - Search in progress
     - 277
   * - ``u_traceback_gate``
     - Traceback: color store (1,024), bank schedule, burst records, state
       loop, call queue
     - Traceback active or starting, search done, burst start or close,
       survivor write, call taken
     - 1,336
   * - ``u_store_gate``
     - Survivor read register. All five store macros
     - Snapshot read or write, survivor write or read
     - 1
   * - ``u_config_gate``
     - P1 and P2 (512), control, error counters, configuration slot,
       response queue, credits
     - Configuration record in D or a slot in flight, error event, response
       taken
     - 862
   * - ``u_ingress_gate``
     - Record and skid registers, burst fields, snapshot valid bits and color
       history (448), stage registers T to W, search timing
     - Record accepted or in the skid buffer, slot issued or in flight,
       search in progress
     - 757
   * - ``u_egress_gate``
     - Skid buffer, call register, response word state
     - Word pushed or waiting
     - 67
   * - Always-on
     - ``rst_q``, ingress handshake (3), burst state (12), issued-slot flags
       (3)
     - none
     - 19

The ACS array is one region under one gate. The loop's launch and capture
flops are then leaves of one balanced subtree, and its skew budget (section
Clock skew budget of the ACS loop) does not include the root. P3 sits inside the same gate, so the path from P3 to the
candidates stays inside that subtree too. Paths between two regions carry the
skew of two subtrees, 40 ps, on top of the budget of the path. The egress gate
stays open while a word waits, because ``call_ready`` must not reach a gate
enable.

A gate near the root is clocked about 360 ps before the registers that
launch its enable, so each enable path has that much less than a cycle, and
every enable must come from registers through a few gates. The store gate
requests its clock from the traceback's registers alone: a traceback active or
pending, a search done, or a survivor write. The SRAM enables still pick the
cycles, so the extra open cycles while a traceback waits for its bank cost
only the clock of the survivor read register and the macros' clock pins. No
gate has a delayed clock.

Idle power
~~~~~~~~~~

At idle the clock runs, no records arrive and control bit 0 keeps its reset
value of 1. Only the root, the eight gates and the 19 always-on flops are then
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
     - Clock energy of one scan flop per cycle with its data held, estimated.
       SDFHx1 LVT at TT takes about 1.1 fJ inside, 0.24 fJ for its 0.49 fF
       clock pin, and the rest goes to its leaf wire.
   * - ``E_gate``
     - 2 fJ
     - One ICG with its enable low, its clock pin included, estimated
   * - ``E_root``
     - 37 fJ
     - About 150 um of trunk wire at 0.145 fF/um, eight gate clock pins and
       six buffers, estimated
   * - ``N_gate``
     - 8
     - Clock gating table
   * - ``N_on``
     - 19
     - Always-on flops
   * - ``N_run``
     - 3,686
     - Flops clocked in every cycle under load, all regions but the minimum
       search and the configuration unit
   * - ``P_leak``
     - 0.11 mW
     - Leakage of the placed netlist of run place_select_w11, summed from the
       kit's TT Liberty, with SLVT at 0.9% of cells
   * - ``E_tree``, ``P_logic``
     - left out
     - The gated subtrees and the logic only add to full load. Leaving them
       out makes ``R`` an upper bound.

This gives 0.18 mW at idle against at least 5.5 mW at full load, and ``R``
is at most 3.4%. The 15% target would be reached only with about 460 flops
clocked at idle. ``make power`` measures both powers on the final netlist
and its extracted parasitics, each with its own activity from the workload,
at TT and SS, and the own check idle_power judges ``R`` at both corners from
those same reports (see Measured figures). Leakage at SS weighs more in the
idle window, so ``R`` is higher there.

Scan
~~~~

The block has full scan over 8 chains balanced within one flop. In run
p3_banks the 5,209 flops gave chains of 651 and 652. Synthesis maps
plain DFFHQN flops, and the kit's SDF and ICG cells stay on its don't-use list
there (the clock gate wrapper instantiates its ICG directly). After the power
grid, each flop is replaced by its SDFH or SDFL twin with the same D, CLK and
QN nets, and SE and SI are tied low. After global placement the chains are
stitched by location. The flops are cut into eight columns of equal count from
west to east, and each column is walked from north to south in bands of 5 um,
turning at each band, so that a chain starts near the scan inputs and ends
near the scan outputs.

Once the clock tree stands, each chain is stitched again in a new order,
with the same flops, the same column and the same pins. A hop between two
flops of one clock leaf has no OCV below their common buffer, and none of the
2,342 such hops of run handoff needed a hold buffer at the tree stage, while
a third of the 1,610 hops between sibling leaves and most of the 1,249 hops
between other leaves did (1,683 buffers in all). The new order walks each
leaf's flops by nearest neighbour from the scan input. When a leaf is done,
it steps to the flop with the least cost among the other leaves. The cost is
the Manhattan distance, plus 2 um for each ps by which a sibling leaf is
clocked later at SS, or, for a leaf under another parent buffer, 20 um and 10
um for each ps by which it is clocked later. The placement order is kept in
``build/flow/scan_chains_place.txt`` and the new one in
``build/flow/scan_chains.txt``. In run restitch_cost the new order had 4,410
hops within a leaf, 650 to a sibling leaf and 141 to another leaf, and the
flop-to-flop wire of the chains rose from 12,939 um to 14,504 um. The tree
stage then put 42 hold buffers on scan hops. A first cost, with 2 um per ps
for every leaf, kept the wire at 12,826 um, but its 144 hops to other leaves
took 70 buffers of its 73 (run restitch).

The stages after synthesis take SDF and ICG cells off
the don't-use list, so that repair can size them, and keep DFFHQx4 on it,
because it has no scan twin.

``scan_en`` drives the SE pin of every scan flop and the test enable of every
ICG, which keeps the gated regions shifting in ``shift``. ASAP7 scan flops have
only a QN output and no reset. The RTL therefore uses synchronous reset only,
with no asynchronous reset anywhere, and a chain inverts its data at each flop.
The scan shift simulation must take the expected output from the stitched
chain order (``build/flow/scan_chains.txt``) with its inversions. It has not
been written yet.

The flow constraints leave ``scan_en`` free, so that repair also sees the
shift paths and fixes their hold, and drop the setup check from ``scan_en``.
At the func period its tree to every scan enable was the worst path, and
repair broke the slew limit on it. The sign-off constraints hold ``scan_en`` by
case analysis, low in ``func`` and high in ``shift``.

Floorplan
---------

Die size
~~~~~~~~

The die is a rectangle 1.6 wide to 1 high, sized for 48% utilization of the
macros and the synthesized cells over the core. The floorplan script reads
both areas from the netlist and derives the outline from them. The RTL is
frozen (see RTL freeze below), so the outline is fixed at the figures of run
p3_banks:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Macros
     - 8,179 um² (three fakeram7_64x256 of 33.25 x 46.8 um, two
       fakeram_256x128 of 16.72 x 84 um, two fakeram7_256x32 of 8.36 x 42 um)
   * - Standard cells
     - 13,446 um², 122,568 cells as synthesized
   * - Core
     - (8,179 + 13,446) / 0.48 = 45,052 um², rounded up to 268.488 x
       167.940 um (45,090 um², 622 rows)
   * - Die
     - 270.648 x 170.100 um (46,037 um²), with four rows (1.08 um) of margin
       on each side
   * - Utilization
     - 47.96% at the floorplan

The width is rounded up to the 0.054 um site and the height to the 0.27 um
row. Placement removes the synthesis buffers, then adds taps, port buffers and
repair buffers.

The floorplan script sets these figures. It no longer derives them from the
synthesized area, and the floorplan check holds the die and core to them.

Cell count
~~~~~~~~~~

Four cell counts are in use, and each means something different:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Count
     - Cells
     - What it is
   * - Requirements' estimate
     - about 48,000
     - The customer's estimate, before any RTL
   * - Planned size
     - 122,568
     - Corrected after trial synthesis to the measured count at
       ``METRIC_WIDTH`` 11, run p3_banks (table below)
   * - Size check's bound
     - 144,000
     - The specification's locked limits plan 96,000 cells, and the
       ``signoff`` size check allows 1.5 times that in the synthesized netlist
   * - Measured
     - 122,568
     - Run p3_banks, synthesized; 117,308 without buffers and ties as the
       size check counts them, 124,935 routed

The function is neither cut nor padded to move the count. The ACS array
takes most of it, because each of the 64 units carries four saturating branch
sums, four candidate adds, six pairwise modulo compares and the select and
load mux. By unit, as synthesized in run p3_banks (``2_floorplan.log``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Area (um²)
   * - ``u_acs_array``, with the P3 banks
     - 88,510
     - 9,522
   * - ``u_min_search``
     - 9,162
     - 986
   * - ``u_traceback``
     - 8,145
     - 1,001
   * - ``u_branch_metric``
     - 5,678
     - 586
   * - ``u_config``
     - 5,049
     - 612
   * - ``u_ingress``
     - 4,210
     - 548
   * - ``u_metric_store``
     - 804
     - 78
   * - ``u_egress``
     - 501
     - 59
   * - ``u_survivor_store``
     - 478
     - 50
   * - Top level and clock gates
     - 31
     - 4
   * - Total
     - 122,568
     - 13,446

RTL freeze
~~~~~~~~~~

The RTL is frozen at the P3 banks of run p3_banks, the last change that the
routed timing asked for. From here on, an RTL change needs a reason from a
report, a review finding or a failing test, and is recorded with it. A change
that moves the synthesized area must keep the outline above, which then
becomes a fixed limit rather than a result of the netlist.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The store gate's enable takes the traceback's new ``read_request``
       (active, either bank pending, or search done) in place of the decoded
       read enable
     - The worst setup path of run p3_banks (``final_func.rpt``, +1.7 ps at
       SS) ran from ``u_min_search/done`` through the traceback's start
       decode and the survivor store's bank enables to ``u_store_gate``'s
       ENA, launched at 489 ps and arriving at 1,196 ps. It met only because
       four BUFx4 delayed the gate's clock by about 60 ps.

Macros and regions
~~~~~~~~~~~~~~~~~~

Data flows from west to east. The macros are placed by the floorplan script
and fixed. Coordinates are die coordinates in um.

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 20 24

   * - Macro
     - Orient.
     - x
     - y
     - Pins face
   * - ``E_wa`` (``u_wa_table``)
     - MY
     - 1.08 to 9.44
     - 1.10 to 43.10
     - east, west logic
   * - ``E_ipd`` (``u_ipd_table``)
     - MY
     - 1.08 to 9.44
     - 126.48 to 168.48
     - east, west logic
   * - Metric bank 2
     - MY
     - 28.84 to 62.09
     - 61.30 to 108.10
     - east, ACS array
   * - Metric bank 0
     - R0
     - 181.55 to 214.80
     - 1.10 to 47.90
     - west, ACS array
   * - Metric bank 1
     - R0
     - 181.55 to 214.80
     - 121.68 to 168.48
     - west, ACS array
   * - Survivor bank 0
     - MY
     - 218.81 to 235.53
     - 1.10 to 85.10
     - east, traceback channel
   * - Survivor bank 1
     - R0
     - 252.02 to 268.74
     - 1.10 to 85.10
     - west, traceback channel

The script places the survivor banks in the last 50 um of the width, with
survivor bank 1 flush with the east core edge, and metric banks 0 and 1 against
survivor bank 0 with only the halos between them. The width left between the
table macros and the east metric banks holds the west logic, bank 2, its pin
channel, the ACS array and the east pin channel. It is split between the west
logic (ingress, configuration and branch metric) and the array (ACS array and
minimum search) by their synthesized area, which gave 19.4 um of west logic
and an array column from x 72.1 to 171.6 um.

Only the macros, their 2 um halos and the soft pin channel blockages are
fixed. No region binds logic to its column, and global placement arranges the
units by their connections. In run place_select_w11, 90% of the cells of each
unit lay in these spans:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - Placed cells
     - x
     - y
   * - Ingress
     - 4,438
     - 3 to 29
     - 82 to 131
   * - Configuration
     - 5,192
     - 9 to 147
     - 76 to 108
   * - Branch metric
     - 6,143
     - 76 to 144
     - 84 to 117
   * - ACS array
     - 84,849
     - 49 to 220
     - 15 to 142
   * - Minimum search
     - 8,592
     - 76 to 192
     - 33 to 136
   * - Traceback
     - 7,775
     - 125 to 266
     - 73 to 129
   * - Egress
     - 491
     - 144 to 162
     - 88 to 94

ASAP7's fakeram has all its signal pins on its left edge, on M4. A macro in R0
therefore faces west and one in MY faces east, and the macros keep one of
these two orientations so that their pins face the logic they serve. Stacked
in one column, the three metric banks would take 140.4 um of the 167.4 um core
height and put all 1,563 of their pins into one channel. The split puts bank 2
on the west side of the array at mid-height and banks 0 and 1 on the east side
at the south and north edges, with a pin channel on each side. Macros stand
flush with the core edge where rows beside them would be too short for taps,
and metric bank 0 stands against survivor bank 0 for the same reason. The
macros obstruct M1 to M4 only, so wires can cross them on M5 to M7.

Pin channels
~~~~~~~~~~~~

A 64x256 bank has 256 + 256 + 6 + 3 = 521 signal pins (``rd_out``,
``wd_in``, ``addr_in``, and ``clk``, ``ce_in``, ``we_in``) on its 46.8 um pin
edge, on consecutive M4 tracks at the 0.048 um pitch. About half of them run
straight on into the array. The rest turn onto M5 to leave the pin span, a
quarter north and a quarter south. The two directions can share a track, so
they need 521 / 4 = 130 tracks at the 0.048 um M5 pitch, 6.3 um. Room for four
hold buffers on each input at half density adds 4 um. Each metric bank
therefore gets a 10 um channel on its pin edge, held by a soft placement
blockage from the end of its halo, so that global placement keeps logic out
and legalization can still put hold buffers next to the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Channel
     - x
     - y
   * - East of bank 2
     - 64.09 to 72.09
     - 59.30 to 110.10
   * - West of bank 0
     - 171.56 to 179.56
     - 1.08 to 49.88
   * - West of bank 1
     - 171.56 to 179.56
     - 119.68 to 168.48

The survivor banks have 267 pins each on an 84 um edge, and their pin edges
face each other across the 16.5 um traceback channel, which also holds their
hold buffers. The table macros' 75 pins are sparser still and need no channel
beyond the west logic.

ACS array density
~~~~~~~~~~~~~~~~~

The array is not arranged by hand. Global placement runs routability driven
at a target density of 60%, and the trellis buses find their own lengths. The
ACS units spread from x 49 to 220 um, wider than the column that the
floorplan sized for them (see Macros and regions). Global routing of run
place_select_w11 in estimation mode found no overflow.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Usage
     - Direction
   * - M2
     - 38.4%
     - horizontal
   * - M3
     - 31.3%
     - vertical
   * - M4
     - 22.0%
     - horizontal
   * - M5
     - 5.7%
     - vertical
   * - M6
     - 6.9%
     - horizontal
   * - M7
     - 0.3%
     - vertical
   * - All
     - 19.3%
     -

Ports
~~~~~

Every signal pin has a fixed edge, layer and position, so that the pulse
detector can abut the west edge with its own pins on the same tracks and the
top can route to pins that never move. The floorplan script places each pin
from the pin plan and fixes it before placement, and no later stage moves it.
The plan is written by a script from the die size, the macro sizes and the
kit's tracks, and the floorplan check holds the placed and the final layout
to it. Pins lie on M4 at the west and east edges and on M5 at the north and
south edges, as shapes of 0.084 by 0.024 um that reach into the block from
the die edge.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Ports, in order along the edge
     - Position and reason
   * - West
     - ``rec_data[0]`` to ``[31]``, ``rec_valid``, ``rec_ready``,
       ``rec_data[32]`` to ``[63]``, from south to north
     - Every fourth M4 track (0.192 um), 66 pins over 12.48 um centred on
       the die's mid-height, y 78.828 to 91.308. The ingress registers sit
       behind the middle of the west edge, between the emission tables,
       whose halos end at y 45.10 and 125.01. The handshake sits at the
       middle of the bus.
   * - East
     - ``call_data[0]`` to ``[15]``, ``call_valid``, ``call_ready``,
       ``call_data[16]`` to ``[31]``, from south to north
     - Every fourth M4 track, 34 pins from y 88.092 to 94.428, starting 1 um
       above the halo of survivor bank 1, next to the traceback's call
       queue and the egress
   * - East
     - ``rst_n``
     - 40 M4 tracks (1.92 um) above ``call_data[31]``, at y 96.348, next to
       the AND of ``call_valid``
   * - North
     - ``clk_core``, ``scan_en``, ``scan_in[0]`` to ``[7]``, from west to
       east
     - ``clk_core`` at x 135.324, the die's centre line, and ``scan_en`` 40
       M5 tracks (1.92 um) east of it. Scan inputs at the centres of eight
       equal columns of the span that both the north and south edges leave
       free, x 11.44 to 180.37, between the emission tables and metric banks
       0 and 1
   * - South
     - ``scan_out[0]`` to ``[7]``, from west to east
     - Below the scan inputs, at the same x

The pulse detector abuts the west edge, so nothing but records crosses it.
The clock comes from the north and the reset from the east, where the top
reaches them with the detector flush against the block. The middle of the
north edge is the point on the edge closest to all registers, about 305 um
from the farthest, against 355 um from the middle of the west edge. The clock
gates stand 15 um from the port (section Clock gating), so a unit's
insertion delay grows with its distance from the port. From the middle, the
ingress registers, 135 um away, are clocked after the ACS array, 73 um away,
and in run pins_east the ``a_pulse`` broadcast from the ingress into the
array (970 ps of data through six BUFx16f) was the worst path after the tree,
-12.7 ps at SS, with the ingress registers clocked 108 ps after their
captures. With the port at the west end of the north edge, 1 um east of the
north emission table's halo (run pin_plan_nw), the gates sat at the north-west
corner and the traceback gate's enable, whose path runs from the egress
through the traceback and the ingress back to the gate, was left at
-56.6 ps by the tree stage's repair. Moving only the port of that placement
to x 90 and x 110 left the same -56.7 and -56.1 ps, so the enable path
depends on where placement puts that logic more than on the port. The middle
is kept, because its one miss after the tree is a datapath that the later
repairs can buffer, while the gate enable is a single endpoint with a fixed
early clock.

Both ``rec_ready`` and ``call_valid`` are ANDed with the raw ``rst_n``.
Placement puts the egress registers near the middle of the die, about 130 um
from the east edge, and the AND of ``call_valid`` beside ``valid_q``, so the
reset path to ``call_valid`` runs to the middle and back to the east edge
wherever its pin stands on the north or east edge. At placement in SS, the
path kept 6.8 ps of its 288 ps with the reset pin at the middle of the north
edge (run pins_north) and 10.0 ps with it on the east edge beside
``call_valid`` (run pins_east), and the path to ``rec_ready`` has 110 ps more
budget. The east edge is kept, which also leaves the north edge to the clock
and the scan inputs.

The scan chains are columns of equal flop count from west to east (section
Scan), so each scan pin stands near its own column, except that
chains 6 and 7 lie mostly beside and below the metric and survivor banks
and get the two easternmost free places.

Power grid
----------

Signals route on M2 to M7, and the clock on M4 to M7. M1 is left to the cell
pins and the rails. The supplies use the rails on M1 and M2 and only M8 and M9
above them, so M3 to M7 carry nothing of the grid but the pads of its via
stacks.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 16 30

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
     - Joined to
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54 a net
     - each other, M9
   * - M8
     - horizontal straps over the SRAMs only
     - 1.6
     - 21.6 a net
     - M9
   * - M9
     - vertical straps, the block pins
     - 1.0
     - 5.4 a net
     - rails, SRAM pins, M8

Each rail is stacked straight up to every M9 strap of its net that crosses it,
one cut a level at a cut pitch of 0.114 um. At that pitch V6 keeps the deck's
45 nm spacing, which pdngen's own arrays break, and V8 passes the GDS wire
check. The M4 supply pins of each SRAM are stacked the same way, two cuts wide,
to the M9 straps above them. M8 cannot run over the rows, because a strap along
the rails under it cuts them off from their stacks (pdngen stops with
PDN-0179). The M8 landings of the stacks are widened to 0.1 um, since pdngen
draws them 40 nm tall against the deck's 60 nm minimum width.

The limit is a static drop of 2.5% on each rail, with the macro powers of the
requirements (2.0 mW for each 256x128, 1.6 mW for each 64x256 and 1.2 mW for
each 256x32, 11.2 mW in all). The sign-off check takes it at the typical
corner, 17.5 mV at 0.7 V. The grid is sized against the harsher 15.8 mV of
0.63 V. The cells are taken at 4 W/mm² where they are densest, 6.3 uA/um² at
0.63 V. A line of ``r`` ohm/um that drains a band ``P`` um wide and is fed at
both ends ``L`` um apart drops ``J P r L² / 8``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Drop (mV)
   * - M1 and M2 rails, 28 ohm/um together, ``P`` = 0.54, ``L`` = 5.4
     - 0.4, and 1.4 where a row ends at an SRAM up to 5.4 um past its last stack
   * - Stack from M2 to M9, 81 ohm, 18 uA
     - 1.5
   * - Stacks from M4 to M9 over a 256x32 table, at least 35 for 1.9 mA
     - 1.6
   * - M9 straps, fed over their length as block pins
     - 0

Each rail therefore drops about 3 mV at the block pins. A strap every 5.4 um
a net puts both nets over the 8.4 um emission tables, the narrowest SRAMs, and
keeps every rail end beside an SRAM within 5.4 um of a stack of each net.

The drop was solved on the placed database, before the clock tree, with
default activity and the macro powers above (run ``pdn_m8_m9``). It was 12.0 mV
(1.72%) on VDD and 7.1 mV (1.01%) on VSS at 0.7 V, and 13.3 mV (2.12%) on VDD
at 0.63 V with the same power. The worst VDD point is the cluster of clock
gates beside the clock port, which before the tree drive their gated nets
alone. The grid takes 2.7% of the M3 tracks, 5.9% of M5 and 6.6% of M7.

Threshold voltages
------------------

Synthesis maps to LVT cells only. Placement repair may then use LVT, RVT and
SLVT cells, and SLVT is held to 25% of cells or fewer by the requirements.
The placement report counts the flavors, and the floorplan check measures the
utilization.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Flavor
     - Cells after placement, run place_select_w11
     - Limit
   * - LVT
     - 116,808 (96.4%)
     - none
   * - RVT
     - 3,285 (2.7%)
     - none
   * - SLVT
     - 1,090 (0.9%)
     - 25% of cells

Timing budgets
--------------

The budgets are at SS with 5% OCV derates on cells and nets and 10% on the
SRAMs, which have typical views only. Figures that rest on the SRAM arcs are
therefore estimates. A port budget covers the port register's clock-to-output
or setup time and the wire to the pin. The inputs are driven by BUFx4, and the
outputs carry 4 fF (``rec_ready``, ``scan_out``) or 12 fF (``call_*``).

The slacks are those of run place_select_w11 in ``func`` at SS, after
placement repair with ideal clocks and placement parasitics. No tree was
built, so they include no skew.

.. list-table::
   :header-rows: 1
   :widths: 22 12 50 16

   * - Path
     - Budget (ps)
     - Derivation
     - Slack (ps)
   * - ACS loop
     - 1,078
     - 1,111 less 33 uncertainty at the capture flop, less its setup, with
       20 ps of skew inside the ACS subtree still to come off the slack. The
       worst path takes 102 for the clock to QN, 214 for the trellis net with
       its inverter and two buffers, and 676 for the unit's add, compare,
       select and load mux.
     - +63.9
   * - Partial sum to candidate
     - 1,078
     - The P3 saturating add, then the loop's add, compare, select and load
       mux, launched and captured inside the ACS gate
     - +4.7
   * - P3 to candidate
     - 1,078
     - As the partial sum, from the P3 registers, which now sit inside the
       ACS gate. In the run P3 still sat in the configuration unit, and the
       path crossed the die to the array (107 failing endpoints).
     - -23.0
   * - SRAM read to register
     - about 730
     - 1,111 less 33, 55 OCV, 20 skew, 240 for the SRAM's 218 ps clock to
       ``rd_out`` with its 10% derate, and about 30 setup
     - +406.1
   * - Register to SRAM input
     - 1,028
     - 1,111 less 33 and the SRAM's 50 ps setup
     - +15.3
   * - ``rec_*`` inputs
     - 633
     - 1,111 - 445 - 33, to a register at the west edge
     - at least +21.2
   * - ``rec_ready``
     - 578
     - 1,111 - 500 - 33, from a register at the west edge through the AND
       with ``rst_n``
     - at least +21.2
   * - ``call_*`` outputs
     - 468
     - 1,111 - 610 - 33, from a register at the east edge, ``call_valid``
       through the AND with ``rst_n``
     - at least +21.2
   * - ``call_ready``
     - 523
     - 1,111 - 555 - 33, into the egress only
     - at least +21.2
   * - ``rst_n`` input delay
     - 180
     - The AND of ``call_valid`` stands by the egress registers near the
       middle of the die, so the raw ``rst_n`` runs from the east edge about
       130 um in and 130 um back out, which leaves 1,111 - 33 - 610 = 468 for
       the input delay and the route. The buffered wire takes about 0.7
       ps/um at SS with the late derate, 180, and the port buffers and the
       AND about 90, which leaves 198. 180 is set. The ``rec_ready`` path,
       about 300 um, then has 398 and ``rst_q`` 898 less its setup. With the
       pin at the middle of the west edge, as in run place_select_w11, the
       route to ``call_valid`` was about 300 um and left 38.
     - +21.2 (to ``call_valid``, pin on the west edge)
   * - Scan ports
     - 20% of the period
     - Each side of the tester or the next block, 222 in ``func`` and 2,000
       in ``shift``
     -
   * - Between gated regions
     - path less 40
     - The skew of two subtrees on top of the path's budget
     -

The worst path of every port is the one from ``rst_n`` to ``call_valid``, so
each other port path has at least its slack. Its 21.2 ps are what placement
left of the 38 ps that the input delay keeps for routing and the tree. The
partial-sum path has 4.7 ps, less than the 20 ps skew budget of the ACS
subtree, so it must gain about 16 ps.

Hold is repaired and checked at each corner, SS and FF alike, with 8 ps of
uncertainty. Each fakeram input needs 50 ps of hold in the macros' Liberty,
which takes about four BUFx2 at FF, and the pin channels leave room for them.
Hold is repaired after the clock tree. Before that repair, run
place_select_w11 missed hold at FF by 11.3 ps (TNS -146.6 ps) at the
write-data inputs of the metric banks.

Hold margins
~~~~~~~~~~~~

Hold is repaired three times, at the tree stage and at global route on
estimated wires, and at the ECO on the extracted routed wires. Each repair
gives a path more than the 0 ps of slack that sign-off requires, and the
margin depends on the class of path.

.. list-table:: Hold margins (ps)
   :header-rows: 1
   :widths: 34 22 22

   * - Path class
     - Tree stage, global route
     - ECO
   * - Functional paths, from a register or SRAM
     - 15
     - 12
   * - Paths from an input port or to an output port
     - 15
     - 12
   * - Scan hops, from one flop's QN to the next flop's SI
     - 10
     - 9

The ECO margin covers what sign-off and the chip top can still take from a
path. Every class keeps 5 ps for flat timing at the top, where hold inside a
block has read 4 to 6 ps worse than in the block alone. Sign-off's own
extraction read the scan inputs up to 4 ps worse than the ECO session (run
p3_banks). A scan hop therefore needs 9 ps at the ECO. Functional paths and
ports keep the 12 ps of release 1.1, because a later setup ECO that upsizes a
cell at SS also speeds its short paths at FF, and a scan hop has no setup to
repair.

The tree stage and global route add what a path loses between the placement
estimate and the routed extraction. Each endpoint of run handoff was compared
between its tree-stage database and its final database, with the flow's
constraints and the worse corner:

.. list-table:: Hold slack change from the tree stage to the final database, run handoff (ps)
   :header-rows: 1
   :widths: 34 12 12 14 14

   * - Endpoints
     - Count
     - Median
     - 5th percentile
     - 1st percentile
   * - Scan hops (SI)
     - 5,201
     - -0.1
     - -4.4
     - -9.3
   * - Functional (D)
     - 5,209
     - 0.0
     - -6.7
     - -13.9
   * - Output ports
     - 42
     - +1.7
     - -11.5
     - -15.1

The 15 ps of functional paths and ports cover the 9 ps that the ECO needs
and the 6.7 ps that one D input in twenty loses. For a scan hop the two ends
sit close together, mostly on one clock leaf once the chains are stitched
again after the tree, and its estimate moves little. The tree stage repairs
it to 10 ps, the ECO's 9 ps and 1 ps more, and leaves the few hops that
extraction moves below 9 ps to the ECO, which buffers them on the real
wires. A scan margin of 14 ps at the tree stage, the ECO's 9 ps and the 5th
percentile, put 199 hold buffers on scan hops there, against 73 at 10 ps
(runs restitch_m14 and restitch, both with the first cost of the stitch). The repair takes the classes apart by
leaving the scan hops out of a first pass at the functional margin, and then
repairing them alone to theirs.

Clock skew budget of the ACS loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 ps of skew in the loop's first budget was a share of the period set
before layout. What the loop needs is one cycle with no exception, timed with
the built tree, OCV and uncertainty, and no hold violation between two of its
registers. At SS the skew budget of the ACS subtree is therefore derived from
the worst loop path of run p3_banks (``final_func.rpt``, extracted
parasitics), less 20 ps of loop setup slack that is kept for flat timing at
the chip top and for later ECOs.

The skew is the spread of the metric registers' clock arrivals, each taken
midway between its early and late arrival, as the clock_skew check measures
it. Timing adds OCV on the two branches below their common point on top of
that spread. The path's own pair gives that term: its timed clock difference
(launch late, less capture early and the reconvergence credit) less the
spread of the same two registers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term at SS (ps)
     - Setup
   * - Worst loop path
     - ``g_state[24]`` ``metric[0]`` to ``g_state[6]`` ``metric[5]``
   * - Period
     - 1,111
   * - Uncertainty
     - 33
   * - Setup of the capture flop
     - 20.9
   * - Clock to QN, trellis wire and unit logic, late derate
     - 979.8
   * - Timed clock difference of the pair
     - 34.2
   * - Arrival spread of the pair
     - 15.4
   * - OCV on the branches (difference less spread)
     - 18.8
   * - Kept loop slack
     - 20
   * - Skew budget: period less every term above
     - 38.5

At FF the loop has about 500 ps of setup to spare, and the same derivation
gives 480.2 ps, which no tree comes near. There skew between two loop
registers costs hold instead: when the capture register's clock arrives later
than the launch register's, the hold slack of the path between them shrinks
by the difference. The FF budget is therefore derived from the loop's
shortest path between two metric registers at FF. It is clock to QN and the
fastest logic, both with the early derate, less the hold time of the capture
flop, the 8 ps hold uncertainty, OCV on the pair and a kept margin. OCV is
taken as at SS with launch and capture swapped, as the capture register's
late arrival less the launch register's early arrival and the reconvergence
credit, less the spread of the same two registers.

The terms come from the routed database of run closure (``final.odb`` with
its extracted ``6_final.spef``), timed flat in mode func with the sign-off SDC
and the FF libraries only. The binding path is the one with the least data
arrival less hold, uncertainty and OCV, among the 30 least-slack hold paths
into each of the 704 metric registers (21,120 paths). Any path further down a
register's list has at least that figure plus the whole spread as hold
slack, so it cannot bind. A path from a register to itself sees no skew and
is left out. The least hold slack between two metric registers, 55.4 ps from
``g_state[36]`` ``metric[9]`` to ``g_state[9]`` ``metric[9]``, does not bind,
because its capture register is already clocked 3.3 ps after its launch
register and that slack has absorbed the difference.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term at FF (ps)
     - Hold
   * - Binding loop path
     - ``g_state[41]`` ``metric[10]`` to ``g_state[42]`` ``metric[10]``
   * - Clock to QN, early derate
     - 34.2
   * - Fastest logic to D, early derate
     - 48.6
   * - Hold of the capture flop
     - 4.6
   * - Uncertainty
     - 8
   * - Timed clock difference of the pair
     - 11.1
   * - Arrival spread of the pair (capture less launch)
     - -2.8
   * - OCV on the branches (difference less spread)
     - 13.9
   * - Kept hold margin
     - 10
   * - Skew budget: clock to QN and logic, less hold, uncertainty, OCV and
       margin
     - 46.3

The kept hold margin is half the setup margin, because a hold path in the
loop is about 80 ps long rather than a whole cycle. It covers flat timing at
the chip top and later ECOs, where a loop cell upsized for setup at SS also
shortens these paths at FF.

The clock_skew check holds the spread over the 704 metric registers to 38.5
ps at SS and 46.3 ps at FF. Run p3_banks measured 26.3 ps and 16.2 ps, and
run closure 25.0 ps and 15.0 ps. A spread within the FF budget leaves at
least 10 ps of hold slack on every loop path between two registers, on
whichever pair the skew falls. Sign-off still times hold at every corner, and
the tree stage and the ECO still repair it, but hold buffers in the loop would
cost setup at SS, so a tree that spends the loop's hold on skew fails the
check first.

1 GHz grade
-----------

The 1 GHz grade is the same block closed at ``clk_core`` 1,000 ps at SS 0.63 V
100 C with OCV, in the same outline, macros, pins and layers. Everything else
stays as in the 900 MHz grade: the uncertainty of 33 ps for setup and 8 ps for
hold, the 5% derates, hold at SS, TT and FF in both modes with the margins of
section Hold margins, the port budgets in absolute ps, scan shift at 100 MHz,
the idle ratio, the IR drop, the SLVT share, the port-register window and the
throughput on the workload. The 900 MHz grade is release 1.2 and is built from
its own commit.

The budgets below start from run recovery's final database, timed at 1,000 ps
with its own extracted parasitics (run recovery_1000). Every path group there
has its slack at 1,111 ps less 111 ps.

Path groups at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Setup slack at SS by path group, run recovery at 1,111 ps and at 1,000 ps (ps)
   :header-rows: 1
   :widths: 17 9 9 33 32

   * - Group
     - 1,111
     - 1,000
     - Cause on the worst path
     - Fix and the gain that it must give
   * - P3 penalty to candidate
     - +21.8
     - -89.2
     - A P3 bit leaves its bank through an inverter and a BUFx16f to 16
       units (146 ps). The 9-bit saturating add of P3 and the partial sum
       then takes about 470 ps (from the partial-sum register's QN at 519
       ps to the branch metric at 991 ps) before the candidate add and the
       compare, all in the loop's cycle.
     - Placement repair with a 20 ps margin and SLVT on the cells that miss
       (see Compare below). Needs 89.2.
   * - Partial sum to candidate
     - +27.7
     - -83.3
     - The partial-sum register's QN drives 13 loads (122 ps), and the same
       saturating add follows.
     - The same repair. Needs 83.3.
   * - To SRAMs
     - +26.9
     - -84.1
     - ``u_min_search/done`` decodes traceback's ``start``, which fans out
       to about 50 loads through four wire buffers (245 ps) before the read
       address mux of survivor bank 0.
     - A copy of the start decode that drives only the survivor store's
       address and enable selects, placed by the store. Needs 84.1.
   * - Enable broadcasts
     - 
     - -58.9
     - Single registers drive hundreds of enables across the die:
       ``p_write`` into the P3 banks (-58.9), ``p_pulse`` into the partial
       sums (-34.5), ``w_pulse`` into the minimum search (-34.4), and
       ``a_pulse`` into the step of every metric register, which failed
       after the tree already at 1,111 ps (-10.5 ps at the tree stage of
       run recovery).
     - Copies of each strobe with the same next state, one for each quarter
       of the array and for each group of the minimum search, each in a
       module of its own so that synthesis keeps them. A copy must equal its
       original in every cycle, also while a clock gate is closed and under
       reset, so each copy is clocked where it loads whenever its original
       does. Needs 58.9.
   * - From inputs
     - +46.9
     - -64.1
     - ``call_ready`` runs 130 um from its pin to the egress (an INVx2 into
       21.5 fF, 105 ps) and then through a chain of five buffers to the 64
       selects of the call and skid registers (about 220 ps). The ``rec_*``
       inputs keep +37.
     - Place the egress by the east pins, so that the pin wire goes, and
       let repair build the select tree there. Needs 64.1.
   * - ACS loop
     - +53.4
     - -57.6
     - The launch flop's QN drives 14 fF to its trellis inverter 48 um away
       (132 ps, then 88 ps), a BUFx16f carries the net to the four units
       (103 ps), and the unit's add, compare, select and load mux take
       618 ps in LVT.
     - SLVT by repair on the loop cells that miss and a stronger launch stage
       on the trellis nets, with the placement margin (see Compare below).
       Needs 77.6 against the 20 ps kept, and 113 against the logic
       target.
   * - To outputs
     - +79.1
     - -31.9
     - The NOR of ``call_valid`` with ``rst_n`` sits by ``valid_q`` 130 um
       from the east edge, so the raw reset runs in and back out.
     - The egress region above brings the NOR and ``valid_q`` to the
       pins. Needs 31.9. ``rst_n`` to ``rec_ready`` crosses the die and
       keeps +47.7, which the top's 180 ps ``rst_n`` budget includes.
   * - Metric to minimum search
     - 
     - -19.7
     - The first search stage compares metrics straight from the loop's
       registers.
     - Repair at placement, with SLVT if needed. Needs 19.7.
   * - From SRAMs
     - +446.9
     - +335.9
     - 
     - None needed.

The slacks of the table are those of the final stage report, which reads
the flow's own extraction. The integration notes give the ports from the
sign-off timing, where ``call_ready`` has +45.1 ps at 1,111 ps.

Compare
~~~~~~~

Each unit first adds its branch metric to the low byte of each predecessor
metric, then subtracts the low sums of each pair, and only then picks the
pair's result from four precomputed upper-bit differences. The late metrics
pass two chained carry chains, and the branch metric a third, the saturating
add of the partial sum and ``P3[d]``, ahead of both.

A compare that takes each pair's precedes bit as the top bit of the
three-operand sum ``p_a - p_b + (bm_a - bm_b)`` passes the late metrics
through one carry-save level and one carry chain. Unit alone, synthesized as
the flow does and timed at SS in LVT, it cut the path from the predecessor
metrics to the metric register from 519.6 to 406.2 ps, and it was proved
equal to the present unit at ``METRIC_WIDTH`` 11 and 12 (run compare_csa).
It gives every pair its own W-bit adder, where the present compare shares
the low sums among the three pairs of each candidate, so each unit grew from
1,341 to 2,225 cells and the block from 122,901 to 179,652 cells, beyond the
size check's 144,000 and the outline's room. The compare therefore stays as
it is, and the loop, P3 and partial-sum groups are closed by placement repair
with a margin, with SLVT on the cells that miss.

Placement repairs setup with ideal clocks. It takes every path 20 ps short of
the period, for the skew and OCV that the tree adds and the loop slack that
this plan keeps. With that margin, the placed loop had +26.9 ps, the P3 and
partial-sum groups +18.9 and +19.3 ps, and SLVT took 2.8% of the cells, where
without it they had +11.7, -1.8 and -1.3 ps with 2.6% (runs place_margin and
place_copies).

A trial is judged at placement, with scan flops, clock gates, OCV and
uncertainty in, until its placed timing at SS is within 50 ps (5% of the
period) of 0. Then it is judged at the tree stage, which must meet setup at
SS before global route, and at global route, where detailed routing starts
only with no overflow and timing nearly met.

Loop budget
~~~~~~~~~~~

The skew budgets of the ACS loop are fixed for 1,000 ps before the first
trial, and the loop's logic must then fit what they leave. Deriving the skew
budget from the final loop path, as section Clock skew budget of the ACS loop
does for 1,111 ps, would give -72.5 ps at SS for 1,000 ps, and a budget
derived after the run from whatever slack is left can never fail.

At SS the skew budget is set to 30 ps. The tree has given 25.0, 26.3 and 23.2
ps over the 704 metric registers in runs closure, p3_banks and recovery, so 30
ps leaves room for a tree built around more SLVT cells. The loop's logic
target is the period less every other term of section Clock skew budget of
the ACS loop, with the skew budget in place of the spread:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term at SS (ps)
     - 1,000 ps
   * - Period
     - 1,000
   * - Uncertainty
     - 33
   * - Setup of the capture flop
     - 20.9
   * - OCV on the branches of the pair
     - 18.8
   * - Kept loop slack
     - 20
   * - Skew budget
     - 30
   * - Logic target: clock to QN, trellis wire and unit logic, late derate
     - 877.3

Run recovery's worst loop path takes 990.3 ps, so the loop must gain 113 ps.
About 860 ps of it is cell delay. SLVT is 15 to 17% faster than LVT at SS in
the kit's Liberty, which gives about 130 ps on a path that is SLVT from end
to end, and a launch flop that drives its trellis net through a strong
inverter beside it saves about 50 of the 220 ps that the flop and its far
inverter take now. Placement can shorten the trellis nets where the worst
paths show wire.

At FF the budget is set by hold on the loop's shortest path, as before. SLVT
on that path shortens it: taking clock to QN (34.2 ps) and the fastest logic
(48.6 ps) of run closure 15% faster, and keeping the hold time, uncertainty
and OCV, gives 29.1 + 41.3 - 4.6 - 8 - 13.9 = 43.9 ps. The kept margin is now
the 15 ps to which the tree stage repairs functional hold, and not 10 ps, so
that a spread within the budget never makes the tree stage buffer a loop
path, which would cost setup at SS. That leaves 28.9 ps. The tree has given
15.0 to 16.2 ps at FF.

The clock_skew check holds the loop registers to 30 ps at SS and 28.9 ps at
FF from the first trial of this grade on.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The ACS array alone is about 69% of the cells, so SLVT on the whole loop
would be about three times the 25% share. Synthesis still maps to LVT, and
repair gives SLVT only to cells on paths that miss 1,000 ps. Each trial
counts SLVT per unit against the share.

SLVT leaks 6.3 times as much as LVT at SS 100 C (INVx1, 38.8 against 6.2
nW) and 10.4 times at TT. In run recovery the standard cells at SS leak
1.20 mW in the full-load window, within 33.58 mW, and 1.68 mW in the idle
window, within 1.95 mW. At 1,000 ps the dynamic power grows by 11%. If a
share ``x`` of the cells moves from LVT to SLVT, each leakage grows by about
``1 + 5.3 x``. At the 25% cap the idle ratio at SS would be about (0.30 +
3.91) / (35.94 + 2.80) = 10.9%, and 2.1% at TT, and the ratio at SS reaches
15% only at ``x`` = 0.45. The SLVT share is therefore bound by the cap and not
by the idle ratio.

The gain of each group is booked apart from SLVT: the strobe copies, the
start copy and the egress box are RTL and placement fixes, and the loop, the
P3, partial-sum and metric-to-search groups count on SLVT. About 339 cells of
each unit lie on loop paths within 11% of the longest in run recovery's
netlist, 21,700 in all, which is under the cap of about 30,900 but leaves
little room.

Throughput
~~~~~~~~~~

The locked bench fails any full-load window that loses more cycles than it has
well switches, and the workload already loses one cycle a switch (224 new
pulses in 257 cycles). No fix of this grade adds a pipeline stage or a
register on a data path. The strobe copies are exact copies of existing
registers, the start copy is a copy of combinational logic, and the
traceback gate takes decode's record valid bit in place of the burst start
and close decisions, which are true only while that bit is. Each trial's
workload run records its lost cycles.

Ports
~~~~~

The record and call budgets are the specification's absolute figures and do
not change with the period. The scan ports keep 222.2 ps in ``func``, the 20%
of 1,111 ps that release 1.2 gave, because the tester and the neighbouring
blocks set them and not the block's period, and 2,000 ps in ``shift``. The
SDC, the sign-off configuration, the views and the integration notes give the
same figures. The ``rst_n`` input keeps its 180 ps.

Registers at the edges are clocked later than the mean. The port-register
window at 1,000 ps is 50 ps (5% of the period), and run recovery used 39.7
ps of it at SS. Moving the egress to the east pins moves its registers to the
end of their gate's subtree, so each trial reports the window.

Hold
~~~~

The hold margins of section Hold margins rest on the change of each endpoint's
hold slack from the tree stage to the final database, which does not depend on
the period, and they stay. SLVT and shorter loop paths make hold harder at FF:
the FF skew budget above already takes SLVT on the loop's shortest path, and a
cell that repair makes SLVT for setup at SS speeds its short paths at FF too,
which the functional margin of 12 ps at the ECO covers as before. An SLVT
flop launches its scan hop about 4.4 ps sooner at FF (SDFHx1 into 1.4 fF,
30.8 against 26.1 ps), which would take most of the 5 ps kept for the top
from a hop repaired to 9 ps. Every stage that repairs setup therefore repairs
hold after it, scan hops included, on the same database.

Clock gating
~~~~~~~~~~~~

Paths between gated regions see the difference of their subtrees. At 1,000
ps on run recovery's final database the timed clock difference (launch late
less capture early and the reconvergence credit) is 93.9 ps from the ingress
into the ACS array (``p_pulse``), 68.8 ps from the configuration unit into
the P3 banks and 151.2 ps from the minimum search into the survivor store,
far above the 40 ps of section Timing budgets. The strobe copies therefore
sit in the region of their loads, and each trial reports the crossings that
remain.

Measured figures
----------------

Every figure that this plan estimated has been measured on the routed
database of run ``recovery``, built by one ``make signoff`` of commit 8ba13a1
from a clean checkout with an empty build folder, with extracted parasitics
and the workload's activity.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Estimate
     - Measured
   * - Cells
     - about 48,000 in the requirements; 122,568 planned after trial
       synthesis (section Cell count)
     - 122,894 cells synthesized, 123,614 routed
   * - Setup at SS
     - -23.0 ps placed, ideal clocks
     - +21.8 ps on a P3 path into an ACS metric register, the loop +53.4
       ps, the partial sum +27.7 ps
   * - Hold
     - -11.3 ps at FF before repair
     - +27.3 ps at SS, +16.7 ps at TT, +9.7 ps at FF, the worst on a scan
       hop repaired to its class margin (section Hold margins)
   * - Hold buffers on scan hops
     - none needed within a leaf (section Scan)
     - 49, against 1,764 in run handoff
   * - Clock latency and loop skew
     - 38.5 ps at SS and 46.3 ps at FF for the loop (section Clock skew
       budget of the ACS loop)
     - 388.2 ps mean at the flops at SS, 23.2 ps over the loop registers at
       SS and 16.0 ps at FF
   * - ``rst_n`` to ``call_valid``
     - about 18 ps after the 180 ps input delay (section Timing budgets)
     - +79.1 ps of setup at SS
   * - Idle to full-load ratio
     - at most 3.4%
     - 1.25% at TT, 5.81% at SS
   * - Static IR drop
     - about 3 mV per rail
     - 0.559% on VDD, 0.781% (5.47 mV) on VSS at TT
   * - Scan shift
     - not written
     - all eight chains shift through
