Base caller verification
========================

The base caller is checked against a bit-exact reference model written in
Python. The model takes the same 64-bit records as the block and returns the
32-bit words that the block must send, in the order of the interface
specification (Base caller interface). A generator builds every test case
from the model, and the self-checking testbench plays each case against the
RTL and compares the words that come out.

Reference model
---------------

The model is ``model/basecaller_model.py``. It needs only the Python 3.11
standard library. It covers record decode, bursts and their errors, the
emission tables, the penalty words ``P1``, ``P2`` and ``P3``, the match bits
with the color history and its snapshot, the add-compare-select step with
modulo metrics, the minimum search, traceback, call words, configuration reads
and writes, the control and status registers, the error counters and reset.

============================ ==================================================
Call                         Use
============================ ==================================================
``BaseCaller(metric_width)`` Builds a block after power-up, with every table entry unwritten. The width is 12 by default and must be 11 or more
``feed(record)``             Handles one accepted record in stream order
``reset()``                  Applies a reset and starts a new output segment
``output``                   List of segments, each the list of words in the order the model produced them
``words``                    Words of the current segment
``max_spread``               Largest spread of the 256 candidates of one step seen so far
``register(address)``        Value that a read of the address would return
============================ ==================================================

Functions in the same file build records (``pulse_record``, ``write_record``,
``read_record``, ``reserved_record``) and words (``call_word``,
``response_words``), so the tests and the generator never pack bits by hand.

The emission tables hold unknown data after power-up. The model marks every
entry as unwritten and raises ``UnwrittenEntry`` when a pulse or a read uses
one, so a case must write every entry it uses. Reset keeps the tables.

The model keeps an unwrapped copy of every metric next to the modulo one. The
spread of the candidates is measured on the unwrapped copy at every step, and
a spread of ``2^(W-1)`` or more raises ``SpreadOverflow`` because the modulo
order would then be wrong.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the interface specification can be read in more than one way, the model
takes the reading below. The RTL must agree, or the specification must be
made explicit first.

- ``err_gap`` compares a pulse's index with the index field of the previous
  pulse of the burst, not with the index of its position. Indexes 500, 501,
  503, 504 therefore count one gap.
- A burst closed at its 256th pulse is no longer open, so ``status`` reads 0
  after it. The count field never shows 256.
- ``P1`` and ``P2`` words 5 and 6 (match bit set with a branch or stick) are
  read and written like the others but never used, because a match bit is 0
  when the last call emitted no base.
- A write to ``control`` with bit 1 set clears the counters and also writes
  bit 0.

Fault options
~~~~~~~~~~~~~

``BaseCaller(fault=NAME)`` models a known wrong design. The generator replays
a case with a fault and requires the words to change, which shows that the
case can catch that fault.

================== ============================================================ ==========
Fault              Wrong behavior                                               Caught by
================== ============================================================ ==========
``no_m1``          ``m1`` is always 0                                           match
``no_m2``          ``m2`` is always 0                                           match
``stale_history``  A resumed burst takes the colors of the last pulses decoded  match
                   for any well instead of its snapshot colors
``no_history``     A resumed burst starts with no colors                        match
``late_history``   The snapshot saves the colors after the overlap pulse's step match
``keep_snapshots`` Reset keeps the snapshots                                    reset
================== ============================================================ ==========

Running the model and the generator
-----------------------------------

You run the model tests from the repository root with
``python3 -m pytest -q model``. They use hand-worked trellis steps, the modulo
compare and its ties, saturation of the branch metric and of a counter, the
traceback of a forced path, a resumed burst against one uninterrupted burst
of the same pulses, the error counts and the response words.

You rebuild every case with ``python3 model/gen_cases.py``. It takes about half
a minute, is deterministic, and prints one line for each case. Before it
writes a case it checks the case as follows, and it stops with an error if
any check fails:

- A replay on a fresh model gives the same words.
- A replay with 11-bit metrics gives the same words, so every case holds at
  both accepted widths.
- The match case changes under every fault of the match bits and the color
  history, and the reset case changes under ``keep_snapshots``.
- The penalties case changes under each of the 1,024 faults that force one
  bit of a readable penalty byte to 0 or to 1 in every penalty write. Each
  replay starts from the fault-free model at the first write that the forced
  bit changes, since the two models have seen the same records up to there,
  and stops at the first word that differs. The check lists every fault that
  leaves the words unchanged.
- Each penalty or table write of the config case changes the calls when it
  is swapped with the pulse before it and when it is swapped with the pulse
  after it.
- The spread case reaches a maximum candidate spread of exactly 1,020.

Case files
----------

Every file in ``tests/cases`` is written by the generator. Never edit one by
hand. Change ``model/gen_cases.py`` and run it again, then commit the
generator and the files together. The formats have no comment lines, so this
section is where their origin is recorded.

A case is two text files, ``NAME.rec`` with the commands for the testbench
and ``NAME.exp`` with the expected words. Both are read with ``$fopen`` and
``$fscanf`` by Verilator 5 and Icarus. Fields are separated by one space, and
hex values are written without ``0x``.

Commands
~~~~~~~~

``NAME.rec`` holds one command a line.

=================== ===========================================================
Command             Meaning
=================== ===========================================================
``R <hex16>``       Offer the record on ``rec_data`` and hold ``rec_valid`` high until it transfers
``N <hex16>``       As ``R``, for a new pulse that no earlier burst covered. It counts for throughput
``I <dec>``         Offer nothing for this many cycles
``G <dec>``         From now on withhold ``rec_valid`` in this percentage of cycles (seeded random, 0 for never)
``S <dec>``         From now on drive ``call_ready`` low in this percentage of cycles (seeded random, 0 for always ready)
``X <len> <delay>`` Wait ``<delay>`` cycles after the transfer of the previous record (0 for the next cycle), hold ``rst_n`` low for ``<len>`` cycles, then go on in a new segment
``D``               Wait until every expected word of the current segment has arrived, with a time-out that fails the run
``W 1``, ``W 0``    Open and close the throughput window
``Q <dec>``         Drain, print ``FIGURE idle_start_ns``, run this many cycles with no record, print ``FIGURE idle_end_ns``
``E``               Drain, then print ``BENCH PASS`` if nothing failed
=================== ===========================================================

Segments count from 0, and every ``X`` starts the next one. The throughput
figure ``FIGURE new_pulses_per_cycle`` is the number of ``N`` records
transferred inside the window divided by the cycles from the first to the
last record transfer inside it. Only the workload case opens a window, and
only there are new pulses marked ``N``. The other cases send ``R`` alone.

Expected words
~~~~~~~~~~~~~~

``NAME.exp`` holds one word a line as ``<segment> <hex8>``, with the segment
in decimal. The words of a segment are listed in the order the model produced
them.

The testbench splits them into call words (type 0) and response words (types
1 and 2) and checks each kind in its own order, because the order between the
two kinds is free. The last segment, and any segment that ends with ``D`` or
``E`` before the next ``X``, must deliver every expected word and no other.
In a segment cut by a reset, the words received must be a prefix of each kind,
because a reset drops the output not yet sent. A first response word whose
second word is cut off by a reset is dropped by the receiver and not compared.

Rules the generator keeps
~~~~~~~~~~~~~~~~~~~~~~~~~

The model assumes that every record of a segment was accepted. The testbench
offers every record before an ``X`` and waits for its transfer before it
counts ``<delay>``, so this holds. The generator also keeps to these rules:

- No table write is among the 8 records before an ``X``, since a reset may
  lose a table write accepted in the 8 cycles before it.
- Every ``X`` follows at least one record of its own segment, and no ``X`` is
  shorter than 4 cycles.
- Every table entry that a pulse or a read uses was written earlier in the
  case.
- A resumed burst begins with the pulse at the well's last overlap position,
  except where the random cases break this on purpose. The block does not
  check it, and the model decodes whatever it is given.

Cases
-----

The testbench loads ``tests/cases/NAME.rec`` and ``NAME.exp`` for the run
given by ``+test=NAME``. The findings named below are those of the design
review.

workload
    Realistic emission tables and penalties, then a fresh 256-pulse burst on
    each of 4 wells. The throughput window then holds 16 bursts of 256 pulses
    on the 4 wells in turn, each resumed 32 pulses back, with records in every
    cycle and ``call_ready`` high. A 40-pulse last burst for each well
    follows, then ``Q 2000`` for the idle power window (finding 15).

basic
    Bursts of 1, 2, 3, 5 and 40 pulses, overlap at positions 0 and 1 and on a
    last pulse, a well resumed right after its snapshot, ``fresh`` on a well
    with a snapshot and on a later pulse, a non-fresh first on a well with no
    snapshot, wells 0 and 63 and an index wrap. The second half runs with
    ``G 30``.

errors
    A 300-pulse burst closed at its 256th pulse with 44 orphans after it,
    firsts in an open burst of another well and of the same well, orphans of
    another well and after a closed burst, index gaps (500, 501, 503) and a
    repeated index across a wrap, type 3 records, writes to unlisted and
    read-only addresses and reads of unlisted addresses. Every counter and
    ``status`` are read before and after a clear by control bit 1 (findings 7
    and 10).

config
    Reads of reset values, then writes and reads of every penalty word, of
    table words, of ``control`` and of ``status``. In four bursts a ``P1``,
    ``P2``, ``P3`` or table write sits between two pulses and changes the
    second pulse and not the first. Reads follow each burst while its calls
    come out, and ``S 40`` splits the response words in time (findings 4 and
    8).

match
    Repeated colors after incorporations, merged pulses, sticks and branches,
    with ambiguous pulses whose calls the match bits decide. Well 52 saves
    colors (2, 1) at an overlap pulse of color 1, well 53 decodes colors 3 and
    3, then well 52 resumes (findings 1 and 16).

spread
    Emission costs of 0 and 255 that give a candidate spread of 765 + 255 =
    1,020 while the metrics wrap, and a snapshot taken at full spread
    (finding 6).

stalls
    Back-to-back 256-pulse bursts with overlap on 2 wells under ``S 50`` and
    ``G 10``, so that traceback stalls on ``call_ready`` and the next-but-one
    burst waits for its survivor bank (findings 9 and 11).

bursts
    Many short fresh bursts of 1 to 6 pulses on random wells, in groups that
    each rewrite every penalty word with values up to 255, over one palette
    of strong and one of weak emission costs. Short bursts make the start
    metrics and the decisions of every state show in the calls. Long bursts
    then follow short ones under ``S 30`` to ``S 90``, so that the bank turn
    waits on a traceback that ``call_ready`` stalls, and the case ends by
    filling the egress with calls and responses under ``S 95`` (findings 9
    and 11).

reset
    Resets 0, 1, 2, 3, 5 and 9 cycles after pulses of an open burst, after a
    read whose response is in flight and while calls are sent, with lengths
    from 4 to 30 cycles. A record follows every reset. Every register is read
    back at its reset value, and a burst resumed after a reset starts from zero
    metrics (findings 2, 3 and 4).

penalties
    Short fresh bursts of 2 to 6 pulses over a palette of 14 shapes, with
    ``G 0`` and ``S 0``. The case is made of groups, each of which rewrites
    every penalty word and is followed by the bursts that it needs. The
    generator chooses the values and bursts by a seeded search so that
    forcing any bit of any readable byte of ``P1``, ``P2`` or ``P3`` to 0 or
    to 1 changes at least one call. Words 5 and 6 of ``P1`` and ``P2`` are
    left out, because a match bit is 0 after a branch or a stick and these
    words are never read, so no case can make their bits visible. That
    leaves 64 bytes, 512 bits and 1,024 faults.

random1, random2
    Random mixes of the above with seeds 1 and 2. They hold bursts of 1 to 260
    pulses with random flags, configuration writes and reads, errors, ``G``
    and ``S`` settings and 3 resets each.

The match case was checked against the fault options. Each of ``no_m1``,
``no_m2``, ``stale_history``, ``no_history`` and ``late_history`` changes its
calls. At the resumed pulse of well 52 the faults ``stale_history`` and
``no_history`` give ``m1 = 0`` instead of 1 and leave ``m2`` at 0, so a wrong
``m1`` there changes a call. ``late_history`` gives ``m2 = 1`` instead of 0.

The reset case needs penalties after its last reset, because with all
penalties at 0 the start metrics of a burst cannot change its calls. The
generator picks penalty values under which the removed snapshot would give
other calls, and the ``keep_snapshots`` check confirms it.

Generated sizes
~~~~~~~~~~~~~~~

The generator printed these figures for the committed files.

========== ======= ===== ======== ========================
Case       Records Words Segments Maximum candidate spread
========== ======= ===== ======== ========================
workload   5,647   4,640 1        435
basic      248     156   1        333
errors     436     312   1        464
config     350     376   1        589
match      81      53    1        320
spread     287     230   1        1,020
stalls     2,031   1,472 1        452
bursts     5,413   5,057 1        476
reset      323     188   12       219
penalties  1,110   862   1        986
random1    3,008   1,784 4        445
random2    3,000   1,596 4        585
========== ======= ===== ======== ========================

In the workload window 3,584 of the 4,096 records are new pulses, so the
throughput figure can reach at most 0.875 (224 new pulses in 256 cycles). The
workload run takes about 7,900 cycles, most of them the 5,280 pulses and the
2,000 idle cycles.

Limits of the cases
-------------------

Some behavior is covered by the model tests only, or not at all.

- Saturation of an error counter at 65,535 is checked only by the model test,
  because a testbench case would need 65,536 records.
- The loss of a table write in the 8 cycles before a reset is avoided, not
  tested, since its outcome is not defined.
- A reset starts only after every earlier record was transferred. Whether a
  record is offered while ``rst_n`` is low, as design review finding 3 needs,
  is decided by the testbench and not by these files.
- Scan shift and the 4-state check after reset are run by their own scripts
  and are not part of these cases.
- The wait of a response behind calls is not judged here, because the
  testbench counts every call as progress. The response-wait bench
  (``tests/smoke/response_wait_tb.sv``, run by ``make smoke`` and by ``make
  check``) checks it against the bounds of the interface specification,
  section Ordering, on long and short bursts at full, alternate and random
  ``call_ready``.
- The penalties case forces a bit in the penalty value that every state
  reads. A bit stuck in the use of one state only (one branch metric sum or
  one add-compare-select unit) is outside the generator's fault set, and the
  case separates only some of those.
