Base caller interface
=====================

The base caller (module ``basecaller``) takes the pulse records of one
quadrant on a 64-bit valid/ready stream, runs a 64-state Viterbi decoder over
each burst of pulses of one well, and returns one 32-bit call word for every
pulse on a second valid/ready stream. Configuration records travel in the
record stream, write the emission tables and the registers, and are answered
on the call stream. Everything in this document can be seen at the ports. The
internal pipeline, the memories and the floorplan are described in the plan.

The RTL is frozen. The outline of the block is fixed at 270.648 x 170.100 um,
and a later change to the RTL needs a reason from a report, a review finding
or a failing test (the plan, section RTL freeze).

Ports
-----

Every signal is synchronous to the rising edge of ``clk_core``.

============== ===== ===== ===== ==============================================
Port           Dir   Width Edge  Description
============== ===== ===== ===== ==============================================
``clk_core``   in    1     north Clock, 1,111 ps in mode ``func``, 10 ns in ``shift``
``rst_n``      in    1     east  Synchronous reset, active low
``rec_valid``  in    1     west  Record offered
``rec_ready``  out   1     west  Record accepted when high with ``rec_valid``
``rec_data``   in    64    west  Record (see Records)
``call_valid`` out   1     east  Word offered
``call_ready`` in    1     east  Word accepted when high with ``call_valid``
``call_data``  out   32    east  Call word or read-response word
``scan_en``    in    1     north Scan shift enable, low in functional mode
``scan_in``    in    8     north Scan chain inputs
``scan_out``   out   8     south Scan chain outputs
============== ===== ===== ===== ==============================================

A transfer takes place at a rising edge of ``clk_core`` at which valid and
ready are both high. Once ``call_valid`` is high it stays high, with
``call_data`` unchanged, until the  word is transferred or a reset starts. The
block does not require the same of ``rec_valid``. ``rec_ready`` may be high
while ``rec_valid`` is low.

``scan_en``, ``scan_in`` and ``scan_out`` exist for the scan chains that are
added after synthesis. In the RTL ``scan_out`` is driven low and the scan
inputs are not read.

Records
-------

Bits 63 and 62 of ``rec_data`` give the record type.

==== ===================== ==================================================
Type Record                Action
==== ===================== ==================================================
0    Pulse                 One step of the decoder for the open burst of its well
1    Configuration write   Writes one 32-bit word at a 12-bit address
2    Configuration read    Returns one 32-bit word as two response words
3    Reserved              Dropped and counted in ``err_type``
==== ===================== ==================================================

Pulse record
~~~~~~~~~~~~

======= ========== ===========================================================
Bits    Field      Meaning
======= ========== ===========================================================
63:62   type       0
61:56   well       Well slot, 0 to 63
55      first      Opens a burst for this well
54      last       Closes the burst after this pulse
53      overlap    First pulse of the region that the next burst repeats
52      fresh      With ``first``: start from zero metrics, not the snapshot
51:36   index      Pulse index, consecutive within a burst (modulo 2^16)
35:34   color      Color of the pulse, which is also its base (0 to 3)
33:26   width      Pulse width
25:18   amplitude  Pulse amplitude
17:6    ipd        Interpulse duration
5:0     reserved   Ignored
======= ========== ===========================================================

Configuration records
~~~~~~~~~~~~~~~~~~~~~

======= ========== ===========================================================
Bits    Field      Meaning
======= ========== ===========================================================
63:62   type       1 (write) or 2 (read)
61:50   address    Register or table word (see Address map)
49:32   reserved   Ignored
31:0    data       Write data. Ignored by a read
======= ========== ===========================================================

Call stream
-----------

Bits 31 and 30 of ``call_data`` give the word type.

==== ================== =====================================================
Type Word               Fields
==== ================== =====================================================
0    Call               One pulse's label and bases
1    Response, first    Address and bits 31:16 of the data read
2    Response, second   Address and bits 15:0 of the data read
==== ================== =====================================================

Type 3 is never sent.

Call word
~~~~~~~~~

======= ========== ===========================================================
Bits    Field      Meaning
======= ========== ===========================================================
31:30   type       0
29:24   well       Well slot of the burst
23:8    index      Pulse index: the burst's first index plus the position
7:6     label      0 incorporation, 1 branch, 2 stick, 3 merged pulse
5:4     count      Bases called: 1 for an incorporation, 2 for a merged pulse, else 0
3:2     base0      The pulse's color where count is 1 or 2, else 0
1:0     base1      The pulse's color where count is 2, else 0
======= ========== ===========================================================

Response words
~~~~~~~~~~~~~~

======= ========== ===========================================================
Bits    Field      Meaning
======= ========== ===========================================================
31:30   type       1 (first word) or 2 (second word)
29:18   address    Address of the read
17:16   reserved   0
15:0    data       Bits 31:16 of the word (first) or bits 15:0 (second)
======= ========== ===========================================================

The two words of a response are always sent back to back: no other word is
offered between them. A reset that starts after the first word was transferred
and before the second one was leaves the first word alone. The receiver must
drop a first word that is not followed by its second word.

Address map
-----------

Addresses are word addresses. A read of an address that is not listed returns
0, and a write to it or to a read-only register has no effect. Both are
counted in ``err_address``.

============== ================ ==== ===================================================
Address        Name             Kind Contents
============== ================ ==== ===================================================
0x000 to 0x0FF ``E_wa``         RW   Width/amplitude emission table, one word an entry
0x100 to 0x1FF ``E_ipd``        RW   Interpulse-duration emission table
0x200 to 0x207 ``P1``           RW   Penalty of the last call, word ``4*m1 + L1``
0x208 to 0x20F ``P2``           RW   Penalty of the call before it, word ``4*m2 + L2``
0x210 to 0x213 ``P3``           RW   Penalty of the pulse three back, word ``d``
0x220          ``control``      RW   Control bits
0x221          ``status``       RO   Burst state
0x230          ``err_gap``      RO   Pulse index gaps
0x231          ``err_overrun``  RO   Bursts closed at their 256th pulse without ``last``
0x232          ``err_unclosed`` RO   Bursts closed by a ``first``
0x233          ``err_orphan``   RO   Pulses dropped with no open burst of their well
0x234          ``err_type``     RO   Records of type 3
0x235          ``err_address``  RO   Reads of unlisted addresses, and writes to unlisted or read-only addresses
============== ================ ==== ===================================================

Each emission table word holds four 8-bit costs, one for each label ``L0``, in
bits ``8*L0+7`` to ``8*L0``. Each penalty word holds four 8-bit penalties in
the same way, one for each label ``L0`` of the current pulse.

=========== ===== ======= ====================================================
Register    Bits  Reset   Meaning
=========== ===== ======= ====================================================
control     0     1       Clock gating enable. When 0, every gated region is clocked in every cycle
control     1     0       Write 1 to clear every error counter. Always reads 0
control     31:2  0       Reserved, read as 0
status      0     0       A burst is open
status      13:8  0       Well slot of the open burst, 0 when none is open
status      24:16 0       Pulses accepted so far in the open burst, 0 to 255
status      other 0       Reserved, read as 0
err_*       15:0  0       Count, held at 65,535. Bits 31:16 read as 0
=========== ===== ======= ====================================================

Reset clears ``P1``, ``P2`` and ``P3`` to 0 and the registers to the values
above. It does not change the emission tables, whose contents are unknown after
power-up, so they must be written before the first pulse.

Status and error counters count records in stream order. A read returns the
value that results from every record accepted before it, and from none after
it.

Decoder
-------

Each pulse has a label ``L`` (0 incorporation, 1 branch, 2 stick, 3 merged
pulse). The decoder state after a pulse is ``s = 16*L0 + 4*L1 + L2``, where
``L0`` is the label of that pulse and ``L1``, ``L2`` are the labels of the two
pulses before it.

Note that the requirements ask for the label times the last two called bases.
A history of bases does not give a fixed number of predecessors (a state after
an incorporation would have sixteen and one after a branch four), so it cannot
be built as a radix-4 array. The label history is used instead, and the base
context is restored by the match bits ``m1`` and ``m2`` below.

Branch metrics
~~~~~~~~~~~~~~

The predecessors of state ``s`` are ``p(s,d) = 4*(s mod 16) + d`` for
``d = 0 .. 3``, where ``d`` is the label of the pulse three back. For a pulse
with color ``c``, width ``w``, amplitude ``a`` and interpulse duration ``i``:

- ``wa = 16*(w >> 4) + (a >> 4)``, the index of ``E_wa``
- ``q = min(i, 255)``, the index of ``E_ipd``
- ``e(L0) = E_wa[wa](L0) + E_ipd[q](L0)``
- ``m1 = 1`` when ``L1`` is 0 or 3, the well has a pulse one back, and its color is ``c``
- ``m2 = 1`` when ``L2`` is 0 or 3, the well has a pulse two back, and its color is ``c``
- ``b(s,d) = min(255, e(L0) + P1[m1][L1](L0) + P2[m2][L2](L0) + P3[d](L0))``

The pulses one back and two back are the well's previous pulses in decoding
order, including those carried over by a snapshot (see Bursts). A burst that
starts from zero metrics has neither, so the first pulse of it has ``m1 = 0``
and ``m2 = 0`` and the second has ``m2 = 0``.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

Path metrics are ``W = 11`` bits wide and computed modulo ``2^W``. A value
``x`` precedes ``y`` when bit ``W-1`` of ``(x - y) mod 2^W`` is 1. For each
state ``s`` the candidates are ``c(d) = (M[p(s,d)] + b(s,d)) mod 2^W``. The new
metric ``M'[s]`` is the candidate that no other candidate precedes, and its
``d`` is the decision of ``s``. Between candidates of which neither precedes
the other, the lowest ``d`` wins. Candidates of one well never spread by more
than 1,020, so the order is always well defined.

A burst starts with all 64 metrics at 0 when its first pulse has ``fresh``, or
when the well has no snapshot. Otherwise it starts from the well's snapshot.

Traceback and calls
~~~~~~~~~~~~~~~~~~~

When a burst ends, the start state is the state whose final metric no other
state precedes, the lowest such state where several qualify. Traceback then
goes from the last position ``n-1`` down to 0. At each position the label of
the pulse is ``L0`` of the current state ``s`` (``s >> 4``), and the state at
the position before is ``4*(s mod 16) + dec[pos][s]``, where ``dec[pos]`` are
the decisions made by the pulse at ``pos``.

A call word is sent for each position before the overlap position, or for every
position where the burst has no overlap pulse, from the highest position down.
The pulses from the overlap position on are called by the next burst of the
well, which repeats them.

Bursts
------

One burst is open at a time. A pulse record is handled as follows, in stream
order.

========================================= ======================================
Pulse                                     Action
========================================= ======================================
``first``, no burst open                  Opens a burst of its well at position 0
``first``, a burst open                   Closes the open burst as if ``last`` had come, counts ``err_unclosed``, then opens a new one
no ``first``, open burst of its well      Steps the open burst at the next position
no ``first``, no open burst of its well   Dropped, counted in ``err_orphan``
========================================= ======================================

A pulse of the open burst whose index field is not the index field of the
burst's previous pulse plus one (modulo 2^16) counts ``err_gap``. It is decoded
as usual, and its call carries the index of its position, not its own. A burst is closed by a pulse
with ``last``, or after its 256th pulse, which counts ``err_overrun`` when it
has no ``last``. A pulse that follows a closed burst without ``first`` is an
orphan.

The first pulse of a burst with ``overlap`` sets the overlap position. Later
``overlap`` flags in the same burst are ignored. At the overlap position the
well's snapshot is written: the 64 metrics before that pulse's step, and the
colors of the well's one and two pulses back as ``m1`` and ``m2`` see them. A
snapshot stays until the well writes the next one, and a reset removes every
snapshot. ``fresh`` without ``first`` is ignored.

The next burst of the well must begin with the pulse at the overlap position,
because it is decoded from the metrics before that pulse. The block does not
check this.

Ordering
--------

================================================ ============================
Requests that meet                               Outcome
================================================ ============================
Table write and a pulse that reads the table     In stream order: a pulse sees every write accepted before it and none after
Table or penalty read and a write to it          In stream order
Penalty write and pulses in flight               In stream order, as for tables
Snapshot write and read of one well              The read returns the snapshot of the well's last overlap position in stream order
Traceback of a burst and later bursts            Calls of each burst come out complete, in burst order
Call words and response words                    Order between them is free, but a response's two words are never split
Response words of several reads                  In stream order of the reads
Reset and a transfer on either stream            No transfer while ``rst_n`` is low
================================================ ============================

Calls of different bursts never interleave. Within a burst they come out in
falling position order.

A waiting response goes out after at most one call. One that begins to wait
while a traceback reads the last six positions of its burst is held until that
traceback finishes (at most 12 calls), and then goes out after at most one
call. Take the first cycle after a read's transfer in which ``rec_ready`` is
high, and let n be the number of earlier responses whose second word has not
been transferred by then (at most three). After that cycle, at most 19 + 15n
words are transferred ahead of the first word of the read's response, whatever
``call_ready`` does. With ``call_ready`` high from the read's transfer on,
that first word is transferred at most 14 + 11n cycles after that cycle.

Reset
-----

``rst_n`` must be held  low for at least 4 rising edges of ``clk_core``. While
it is low, ``rec_ready`` and ``call_valid`` are low. Reset clears every
pipeline stage, buffer and counter, closes any open burst without calls,
drops the calls and responses not yet sent, removes every snapshot, and sets
the registers to their reset values. It keeps the emission tables, except
that a table write still inside the block when ``rst_n`` falls may be lost. A
write is inside the block from its transfer until 8 cycles after the first
later cycle in which ``rec_ready`` is high.

After ``rst_n`` rises the block raises ``rec_ready`` within 4 cycles. A record
offered in the first cycle after reset is accepted when ``rec_ready`` rises.

Throughput
----------

The block takes one pulse a cycle within a burst. A well switch costs one
cycle, or two where the last pulse before it set its burst's overlap
position. The first pulse of a burst also waits until the traceback of the
burst two before it has nearly finished, because both use one survivor bank. Traceback reads one
position a cycle, so this wait is zero behind a burst in between that is at
least 6 pulses long and as long as the traced one. It grows where that burst
is shorter or where ``call_ready`` is low, by an amount that this
specification does not fix. With 256-pulse bursts that repeat 32 pulses,
``call_ready`` held high and records offered in every cycle, at least 0.85 new
pulses are accepted per cycle.
