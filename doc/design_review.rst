Base caller design review
=========================

The plan was reviewed against the requirements before design work started.
The review worked concrete cases through it (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards) and kept only faults that a case could
show. The plan was then
fixed. Rows 1 to 15 come from that review, and rows 16 and 17 from a second
reading of the fixed plan. No requirement was eased.

A serious fault gives wrong calls, breaks the port protocol or misses a
target. A minor fault is a wrong figure or a weaker rule in the plan. The last
column names the testbench run (``+test=NAME``) or the flow check that must
show the case closed.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Pulses I(A), S(A), B(G), then a pulse of color A. A state of label and
       last two bases still knows A as the last base, while the label history
       holds only B and S.
     - serious (forced)
     - None possible, because a base history gives 4, 16 or 64 predecessors
       by label and no fixed radix-4 array can hold it. The label history
       stays, and ``m1``, ``m2`` restore the base context through P1 and P2.
       The interface specification states the departure (section Decoder).
     - ``+test=match`` against the reference model
   * - 2
     - Write P1[0][0] = 200, let the block idle, then hold ``rst_n`` low. The
       configuration gate stays closed and P1[0][0] keeps 200, and a valid
       flop that powers up at 1 sends a phantom pulse on.
     - serious
     - Each gate enable is ORed with the reset register. The minimum reset
       length counts that register, the gate's latch and the ports (the
       plan, section Reset).
     - ``+test=reset`` (read-back of every register after reset in
       mid-traffic and after configuration writes), gate-level runs from
       random starts, four-state Icarus run after reset
   * - 3
     - ``rst_n`` falls before edge t with ``rec_valid`` high. The ready
       register still holds 1, the record transfers at t, and the same edge
       clears the buffer that took it.
     - serious
     - ``rec_ready`` is its register ANDed with the raw ``rst_n``, and
       ``rst_n`` has an input delay that fits the ``rec_ready`` budget.
     - ``+test=reset`` (reset with ``rec_valid`` high in each phase of a
       transfer, a record offered in the first cycle after reset), the
       testbench's protocol check, sign-off port timing
   * - 4
     - Word 1 of a read response transfers at edge c, ``call_ready`` is low
       at c+1 and reset starts at c+2. Word 2 is lost, and a receiver that
       pairs words by position is off by one from then on.
     - serious
     - The two words carry types of their own and are always sent back to
       back. The receiver drops a first word that is not followed by its
       second (interface specification, section Response words).
     - ``+test=reset`` and ``+test=config`` (reset and ``call_ready`` stalls
       between the two words, then more reads)
   * - 5
     - Counting the units (256 prefix adders, six compares a state, 256
       saturating P3 adds, hold buffers at 1,152 SRAM inputs) gives about
       58,000 cells, not 48,000. A 210 x 131 um die then starts near 52%
       utilization instead of 48%.
     - serious
     - ``METRIC_WIDTH`` is set from the trial synthesis area by unit, then
       the outline, and the macro columns move with it. The plan's die is an
       estimate until then.
     - Trial synthesis report by unit, the CI floorplan check of
       utilization at the first placement
   * - 6
     - The compare works on candidates, not metrics. Candidates spread by up
       to 765 + 255 = 1,020, which leaves 4 counts at 11 bits.
     - minor
     - The plan quotes the candidate bound of 1,020.
     - ``+test=spread`` at the chosen ``METRIC_WIDTH``, against the model
   * - 7
     - Pulses 500, 501, 503 in one burst. Call indexes come from the first
       index, so the third call carries 502 and nothing reports the loss.
     - minor
     - Indexes must be consecutive within a burst, and ingress counts a gap
       in ``err_gap``.
     - ``+test=errors``
   * - 8
     - Stream A, B, penalty write, C. A write applied at decode reaches B,
       which is ahead of it.
     - minor
     - Penalty writes and reads travel in a pipeline slot and act at stage P.
     - ``+test=config`` (penalty writes and reads between pulses, each call
       checked against the model)
   * - 9
     - A table read or a traceback read is stalled. The kit model gives X on
       ``rd_out`` a cycle after ``ce_in`` falls, so the stalled stage uses a
       wrong word.
     - minor
     - SRAM data is used in the cycle after its read, and a read that a stall
       hits is repeated. The project's SRAM models overwrite on a write and
       give X after a cycle without a read.
     - ``+test=stalls`` (``call_ready`` and bank stalls mid-burst),
       ``+test=random1``, ``+test=random2``
   * - 10
     - A 300-pulse burst wraps onto survivor addresses 0 to 43, and a
       ``first`` inside an open burst leaves it open for good.
     - minor
     - A burst closes at its 256th pulse or at a new ``first``. Pulses with
       no open burst are dropped. Each case is counted.
     - ``+test=errors`` (overrun, missing ``last``, orphan pulse)
   * - 11
     - Colors written at decode overwrite positions 0 to 4 of burst k while
       its traceback still reads them.
     - minor
     - Colors are written at stage W with the decision word, under the
       survivor bank schedule.
     - ``+test=workload`` and ``+test=stalls`` (back-to-back 256-pulse
       bursts through the bank stall, calls against the model)
   * - 12
     - fakeram7_64x256 is 33.25 um wide but had a 33 um slot, with no room
       for its 521 pins and their hold buffers.
     - minor
     - Slots of 33.25 um and a 10 um pin channel on the pin edge of each
       metric bank (the plan, section Pin channels).
     - CI floorplan check (macro orientation, keep-outs), congestion map of
       the first placement
   * - 13
     - With the partial sums registered in the branch metric unit, the P3
       add and the ACS step form a 900 ps path between two gated subtrees.
     - minor
     - The partial-sum registers sit in each ACS unit behind the ACS gate.
       The timing budgets list this path and the skew between gated
       regions.
     - Placed timing at SS by path group (loop, partial sum to candidate),
       sign-off timing
   * - 14
     - Hold was planned at FF only, while sign-off checks hold at each
       corner.
     - minor
     - Hold is repaired and checked at SS and FF.
     - Sign-off timing in ``func`` and ``shift`` at both corners
   * - 15
     - The minimum search, store control and egress stay clocked at idle.
       With their 1,080 flops at the plan's count, the plan's idle bound
       rises from 5% to about 30% of full load.
     - minor
     - Each region has a gate, and only an always-on list of about 100 flops
       keeps the clock. The plan derives its idle share.
     - The project's idle power script (idle against full-load cell power
       with the workload's activity)
   * - 16
     - A burst resumes from a snapshot. Its first two pulses form ``m1`` and
       ``m2`` from the colors of the pulses one and two back, which the
       snapshot did not keep, so they compare against another well's colors.
     - serious
     - Each well keeps 6 bits of color history in flip-flops (two colors and
       a presence bit for each), saved and restored with the snapshot. A
       fresh burst starts with none.
     - ``+test=match``
   * - 17
     - ``call_valid`` is high with a call waiting when ``rst_n`` falls. Only
       ``rec_ready`` was ANDed with ``rst_n``, so the call port could still
       transfer a word during reset.
     - serious
     - ``call_valid`` is ANDed with the raw ``rst_n`` as well. The input
       delay of ``rst_n`` is set by the tighter of the two paths, which is
       the one to ``call_valid`` across the die.
     - ``+test=reset``, the testbench's protocol check

Status
------

Every bench run named in the last column passes on the RTL (``signoff run
--only bench``, and ``tb/run.sh``: 12 passed, 0 failed). The floorplan check
and the trial synthesis report by unit pass at placement (run
place_select_w11). On the routed database of run p3_banks, the bench runs
pass on the synthesized and final netlists, the four-state Icarus run
passes, and every path meets setup and hold at SS, TT and FF in both modes.
The tightest are setup into the store gate's enable (+1.7 ps at SS) and hold
at a scan input (+0.5 ps at FF), which no row of the table covers.

The P3 banks of the ACS array (the plan, section Pipeline) came after this
review. They hold four equal copies of the P3 registers, written alike, and
change no function at the ports.

1 GHz grade
-----------

The plan's section 1 GHz grade was read against the requirements, the
interface specification and the limits before the first trial of that grade,
with run recovery's final database timed at 1,000 ps as data. Rows 18 to 25
come from that reading. Where the last column names a trial, the row stays
open until that trial shows the case closed.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - A strobe copy in the ACS array clocked by the array's gate, such as a
       ``p_pulse`` copy loaded from ``l_pulse``. The first pulse after two
       idle cycles is in L while nothing opens the gate, so the copy misses
       its 1 and that quarter keeps the previous pulse's partial sums. A
       ``w_pulse`` copy in the minimum search never sees an edge in a burst.
     - serious
     - Each copy must equal its original in every cycle, also while a gate
       is closed and under reset. The plan states it, and the clock of each
       copy is chosen so that it loads whenever its original does.
     - ``+test=workload``, ``+test=bursts``, ``+test=reset`` and the other
       bench runs on the new RTL; signoff bench, gatesim and equiv
   * - 19
     - A register of the four saturated branch metrics at stage P moves the
       470 ps saturating add into stage P, whose logic already takes about
       770 ps with the broadcast, against about 940 ps available.
     - serious
     - The register is dropped and stage P is unchanged. The saturating add
       stays in stage A, and placement repair with a 20 ps margin and SLVT
       on the cells that miss closes the P3 and partial-sum groups (the
       plan, section 1 GHz grade, Compare).
     - The placed trials (run place_margin: +18.9 and +19.3 ps)
   * - 20
     - The branch-metric register would add 1,536 flops, 560 um2, four
       times the ``p_pulse`` loads and 1,536 more ACS clock sinks against a
       skew budget taken from trees with 1,856.
     - minor
     - Gone with row 19.
     - Cell count of the trials
   * - 21
     - Paths between gated regions see 68.8 to 151.2 ps of timed clock
       difference at 1,000 ps in run recovery (ingress to ACS 93.9 ps),
       against the 40 ps of the plan's budget table.
     - serious
     - Strobe copies sit in the region of their loads, and each trial
       reports the crossings that remain.
     - Tree stage and global route of the trials
   * - 22
     - The FF skew budget of 33.9 ps kept 10 ps of hold, while the tree
       stage repairs functional hold to 15 ps, so a spread of 29 to 34 ps
       would pass the check and still buffer loop paths.
     - minor
     - The FF budget keeps 15 ps and is 28.9 ps.
     - clock_skew at FF on each trial's tree stage
   * - 23
     - An SLVT swap of a flop after hold repair launches its scan hop 4.4
       ps sooner at FF, which leaves a hop repaired to 9 ps about 5 ps.
     - minor
     - Every stage that repairs setup repairs hold after it, scan hops
       included, on the same database (tree stage, global route, ECO).
     - signoff hold at FF on the release database
   * - 24
     - The idle arithmetic took the idle window's leakage (1.68 mW) for the
       full-load window's (1.20 mW).
     - minor
     - Corrected: 10.9% at SS at the 25% cap, 15% reached at a share of
       0.45. The conclusion stands.
     - ``make power`` and idle_power on the release database
   * - 25
     - Figures of the 900 MHz grade stand in the interface specification,
       the integration notes, the sign-off configuration's comments and the
       SDC's comments (1,111 ps, the 55.6 ps window, 468 and 578 ps for the
       reset arcs), and the table gave the sign-off ``call_ready`` slack
       beside stage-report figures.
     - minor
     - Each is brought to 1,000 ps with the release, and the table takes
       the stage report's +46.9 ps.
     - The release's documents
