Design review
=============

The plan was reviewed against the statement of work before any design
work, by readers who had no part in it and who worked concrete cases
through it. Each finding below is a failing case that they showed. The
plan in the specification carries every fix, and no requirement was eased.
The last column names the test or run that covers the case. Where that
test does not exist yet, or has not passed, the column says so.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Two free-way misses in a row in one slice. The first writes the
       previous pointer of its victim's successor with the bit mask,
       without a read, and the second update reads that successor in the
       same cycle. The macro returns X, so the slot, bucket and error of
       the entry are lost and the wrong tag is invalidated.
     - The engine never reads and writes one address in one cycle. It
       orders its write slots against the next update's read addresses,
       keeps every pending write with its mask, and merges pending fields
       over each word that it reads. The macro model returns X on a
       collision, and the wrapper asserts that none occurs.
     - Testbench run ``model`` (back-to-back misses and neighbor hits),
       with the wrapper's collision assertion on in every run.
   * - R2
     - A miss into a full set needs five dependent reads (tag, entry A,
       entry B with bucket A, bucket B, next bucket), which do not fit a
       four-cycle slot, so four slices reach only about 932 updates per
       1,000 cycles.
     - The tag set is read a stage ahead, overlaid with the previous
       update's pending tag write. The entry and bucket reads take three
       cycles ahead of the four-cycle relink loop.
     - Run ``capacity`` (``capacity_per_kcycle`` at least 990) and the
       latency assertions in the ingress and the slice.
   * - R3
     - Records P1 and P2 of one page back to back. P1 sits in a crossbar
       register while P2 is checked against the slices, so both are issued
       and the count of P is split over two entries.
     - The ingress keeps an in-flight table for each slice, set at issue
       and cleared by that slice's retire pulse. A record also waits behind
       any held record of its page.
     - Run ``repeats`` and the ingress assertion that a page is never
       issued while it is in flight.
   * - R4
     - Two pages alternating at the full link rate. Replays took the
       FIFO's pop slot, so pops fell to about 0.83 per core cycle against
       0.89 arriving and ``link_ready`` fell.
     - The FIFO pops in every core cycle. Replays have their own crossbar
       input, and a slice queue takes a record and a replay in one cycle.
     - Run ``alternation`` (two and four pages, ``link_ready`` asserted
       high outside reset).
   * - R5
     - A counter's clock gate opened only on an increment, so a reset left
       its old value. From a random start the merge's gate stayed shut with
       ``rpt_tvalid`` at 1.
     - Every clock gate opens while its domain is in reset, and the
       minimum reset length counts two gated cycles.
     - Run ``resets`` (counters read 0 after each reset), the four-state
       reset simulation and the gate-level runs from random starts.
   * - R6
     - ``core_rst_n`` asserts between two ``ing_clk`` edges while
       ``link_ready`` is 1, so a beat is taken and lost without a count.
       ``rpt_tvalid`` also stayed 1 in reset.
     - Both are forced low asynchronously by their domain's reset, and
       ``link_ready`` rises only after the core domain's reset-done flag
       has crossed into ``ing_clk``.
     - Run ``resets``: each reset alone and both together, in mid-traffic,
       at the minimum length, swept over a transfer between the clocks, with
       an access in the first cycle after each reset.
   * - R7
     - The workload run is lighter than the stated power virus. The link
       feeds 0.889 of the slices' rate and each report freezes the slices,
       so the engines run at about 0.83 of full rate.
     - The power window is the sustained update phase. The power script
       composes the stated virus per instance and the IR limit is
       tightened to 2.4 r % once the ratio r of window to virus power is
       measured.
     - ``make power-virus`` and the IR map at 1.25 times the composed
       virus, from run 05 on. Run 07 measured r = 0.952.
   * - R8
     - Each arm is about 58 um tall, so three 33.6 um macros cannot
       stack, and the south arm was asked to hold three slices, the merge
       and half the ingress.
     - The north arm holds the ingress, registers, BIST and slice 0, the
       south arm slices 1 to 3 and the merge. Each slice's macros stand in
       a row at the die edge as a facing pair plus one.
     - The placed floorplan and its picture, and the floorplan check in CI.
   * - R9
     - With the bump grid on the die corner, the VSS row over the south
       arm keeps its pads by 0.2 um, and a slightly smaller outline leaves
       no VSS bump near slices 2 and 3.
     - The grid is anchored at (17, 17) um for VDD and (42, 42) um for
       VSS, and the floorplan script fails when a rail has fewer than two
       whole pads over either arm.
     - The floorplan script's bump count, and its run on a shifted anchor,
       which must fail (CI).

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R10
     - A throughput window that spans an epoch end includes the report
       freeze and caps the figures near 829 and 935.
     - The window runs from the cycle after a clear to the next epoch end.
     - Runs ``workload`` and ``capacity``.
   * - R11
     - The hot-spot threshold applied the 1.25 factor twice.
     - A hot spot is a tile whose drop at 1.25 times the composed virus
       exceeds 2.7%.
     - ``make ir-hot-spots`` on the base and final grids, from run 05 on.
   * - R12
     - The slice-count rule could pick three slices while the goals assume
       four, and a 2-bit fold spreads badly over three.
     - Goals are revised with the sizing decision, and three slices use the
       page number mod 3.
     - The sizing record in ``runs/``.
   * - R13
     - The kit's scan flop keeps its D checks in shift, so the FIFO
       pointers and read word are same-clock paths between the two trees.
     - The flow repairs their hold, with no exception.
     - The sign-off ``slack`` check in ``shift`` at SS and FF on each
       routed layout, from run 04 on.
   * - R14
     - The kit's model of the macro is single-port and ORs its writes.
     - The project has its own 1R1W model with the Liberty's pins.
     - Every testbench run uses that model.
   * - R15
     - A registered ``link_ready`` that falls only at full overflows by one
       beat, and a registered ``rpt_tready`` repeats a beat.
     - ``link_ready`` falls at 15 entries, and the stream output is a
       two-entry skid buffer.
     - Runs ``capacity`` and ``registers`` (stalled consumer), with the
       stream protocol assertions.
   * - R16
     - Register reads during a stalled report had nowhere to wait.
     - Answers queue four deep, and a fifth outstanding read holds the link.
     - Run ``registers``.
   * - R17
     - A BIST started under traffic corrupts the tables.
     - It is accepted only with tracking disabled and nothing in flight, and
       it ends with a clear and no report.
     - Runs ``bist`` and ``registers`` (rejected start).
   * - R18
     - One page is counted at most once per pipeline turnaround, so a page
       streamed line by line is undercounted.
     - The hold rule stays. The specification states the ceiling, and hold
       drops count the rest.
     - Run ``repeats`` (count plus hold drops equal the records sent).
   * - R19
     - Some ports had no budget in one mode (scan ports in ``func``, link
       and report ports in ``shift``, the resets).
     - Every port is constrained or excepted, with a reason, in both modes.
     - The early sign-off run in CI (``constrained``, ``exceptions``).

Second review
-------------

A second reading of the plan, against the requirements only, worked six
more cases through it. Each held against the plan as first written. Four
were already answered by the design as built, and the directed test named
below shows it. Two were faults of the reset scheme. Their tests failed on
the earlier RTL (every reset run of ``core_rst_n`` alone moved
``link_ready`` off its clock edge, and every reset moved the FIFO's
far-side resets off theirs), and pass since the reset sequence was
rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - ``rpt_tready`` registered at its pin. The output flops hold beat D0
       while the consumer takes it, and the logic sees the ready of the
       cycle before, so D0 is sent twice, or replaced while ``rpt_tvalid``
       waits when ready has just fallen. A deeper skid buffer does not
       help, because hold or advance must be decided at the edge itself.
     - Serious
     - Already built so: the live ``rpt_tready`` enables only the output
       and skid flops at the pins, and the merge sees only the skid
       entry's registered state.
     - Bench test ``handshake`` (four ready patterns, every beat compared in
       order) and the stream stability assertions.
   * - R21
     - ``link_ready`` registered and falling at 15 entries. With pops
       stopped by a fifth register read, two beats are in flight when the
       registered ready falls, not one, and the 17th overwrites the oldest
       unread word.
     - Serious
     - Already built so: the ready flop counts the beat in the capture
       flop as used, so at most one beat follows its fall and the FIFO
       holds at most 16.
     - Bench test ``backlog`` (consumer stopped, reads ahead of records at full
       link rate), with the FIFO's overflow assertion.
   * - R22
     - A record dropped at a full slice queue after it was issued leaves
       its page in the in-flight table for good, and every later record of
       the page waits in the hold buffer until it fills.
     - Serious
     - Already built so: the in-flight table (eight per slice) is the
       slice's credit. A record finds the table full and is dropped before
       it is issued, and the eight-entry queue can never overflow, which
       the slice asserts.
     - Bench test ``slice_drop`` (queue drops at full rate, then the dropped
       pages counted normally).
   * - R23
     - The plan did not say which epoch owns records still held or in the
       pipeline at an epoch end, so a report could omit a page that the
       link sent five times before the epoch-end packet.
     - Serious
     - Already built so, and now stated in the ordering table: records
       accepted before the epoch end belong to that epoch. New records are
       freeze drops, and the walk starts only when the hold buffer, the
       crossbar, the queues and the engines are empty.
     - Bench test ``epoch_edge`` (five, five and twelve records and then the
       epoch end, and a timer end with records held).
   * - R24
     - ``core_rst_n`` alone in mid-traffic forced ``link_ready`` low
       asynchronously, inside the controller's setup window, so part of
       the controller could see a transfer and part a stall.
     - Serious
     - ``hpt_reset_ctrl`` synchronizes ``core_rst_n`` into ``ing_clk``,
       drops the ready flop there, and asserts the core's reset only after
       that closing has crossed back. The minimum reset length is now
       20 ns.
     - Edge monitor on ``link_ready`` in every run, with resets at random
       phases in runs ``reset``.
   * - R25
     - ``ing_rst_n`` alone reached the synchronous resets of the FIFO's
       read side asynchronously, so some pointer bits could clear and
       others advance at one edge, and the running core could decode a
       stale word.
     - Serious
     - The read side is reset by a ``core_clk`` flop, reports itself
       empty in reset, and the write pointer is cleared in ``ing_clk``
       only after that reset has crossed over, so pops stop first.
     - Edge monitors on the FIFO's two reset pins in every run, with
       resets at random phases in the ``reset`` runs.

ECO 1 review
------------

Before the ECO 1 patch was written, a reader who had no part in the change
worked cases through the requirements, the specification and the change's
plan. Its eight findings are below. The fixes are in the patch and the
release 1.1 documents, and the tests are in the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan named no test of the new register, so any of its meanings
       (0, above 64, a write during a report) could be wrong and every
       release 1.0 test would still pass at the reset value.
     - Serious
     - Seven directed tests of ``REPORT_LEN``, written from the interface,
       and a reference model that takes the length with the epoch end.
     - Bench tests ``report_len_values``, ``report_len_few``,
       ``report_len_busy``, ``report_len_ahead``, ``report_len_readback``,
       ``report_len_double`` and ``report_len_bist``.
   * - E2
     - The plan took the page count from the entry sum in the first header
       cycle, while the header's N field and the last-beat flag read a
       count register that was loaded one cycle later. The first header
       cycle then saw the previous report's count.
     - Serious
     - ``pages_left`` takes ``REPORT_LEN`` with the epoch end and, in the
       first header cycle, the smaller of itself and the entry sum. The
       header, the last-beat flag and the walk read only ``pages_left``.
     - ``report_len_few`` (fewer monitored pages than the length, a
       stalling consumer) and ``walk_pace``.
   * - E3
     - The plan said that a write always applies to the report of an epoch
       that the timer ends after it. The write crosses the link FIFO, so a
       write and a timer end a few cycles apart can meet in either order.
     - Minor
     - The interface states that order as free, with the header's N as
       the record of the value that applied.
     - ``report_len_ahead`` (a write 22 cycles ahead of the timer end
       applies, one 3 cycles ahead does not, and the value switches once
       in between).
   * - E4
     - The plan said that at its reset value the block is release 1.0 at
       every port. Index 0x06 now reads 64 where it read 0, and in shift
       mode two chains are longer.
     - Minor
     - The interface and the integration notes state both. The release 1.0
       register test now expects 64 at index 0x06, its one changed check.
     - ``registers`` and ``report_len_readback``, and the scan shift check
       on the ECO's netlist.
   * - E5
     - A seven-bit register that keeps the low bits of a write turns 128
       into 0, so a firmware write of 128 would give header-only reports.
     - Serious
     - A write above 64 stores 64.
     - ``report_len_values`` (65, 127, 128, 0x100, 0x8000_0003 and
       0xFFFF_FFFF).
   * - E6
     - The ECO's cell budget (480 added and removed) was not estimated
       against the change.
     - Minor
     - The estimate was about 250 cells, and the netlist compare gives the
       real count before layout.
     - The ``goals`` and ``frozen`` checks of the ``hpt_top_eco1`` sign-off.
   * - E7
     - Seven new flops load existing leaves of the core clock tree, which
       the frozen table keeps as it is, so no buffer can be added. The
       extra load delays the leaves' other flops a little and can cost hold
       on paths that start there.
     - Minor
     - Each new flop joins the leaf whose driver is nearest. The ECO
       script reports slack before and after, and sign-off times both
       modes at both corners.
     - The ``slack`` and ``clocks`` checks of the ``hpt_top_eco1``
       sign-off.
   * - E8
     - Equivalence against release 1.0's RTL would fail, and a proof
       against its synthesis alone says nothing about the new function.
     - Minor
     - The ECO level's design file names the patched RTL, and its
       ``files.synth`` is the patched RTL's synthesis.
     - The ``equiv`` and ``rtl`` checks of the ``hpt_top_eco1`` sign-off.

1 GHz grade review
------------------

Before the grade was built, a reader who had no part in its plan worked
cases through the requirements and the plan in *The 1 GHz grade* of the
specification, with release 1.1's sign-off timing and power tables moved
to the new periods. It found no fault in the synchronizers, the reset
lengths or hold at FF. Its four findings are below, and the plan carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The register files' clock taps lead the engine flops by about
       110 ps at SS, which the plan counted as slack for every macro
       path. It helps reads and costs writes: a flop to a macro input has
       about 695 ps at 1.0 ns, not 920. 28 of the 60 endpoints within
       30 ps are macro inputs, the worst the entry table's write mask from
       ``link_select`` at +18 ps.
     - Serious
     - The plan states both budgets with the lead and lists the macro
       inputs among the near-critical paths. If they still miss after the
       tree, the taps give back up to 30 ps of FF lead (about 60 ps at SS),
       which release 1.1's +40.8 ps FF hold at a macro input allows.
     - The grade's timing after the tree and at sign-off (setup at SS,
       hold at FF), in its run record.
   * - G2
     - ``rpt_tready`` drives the load enable of the whole output stage
       and skid buffer (125 flops), not one flop. Its path took about
       480 ps in release 1.1, so at 1.0 ns it keeps about 21 ps of the
       500 ps that the 445 ps port budget leaves.
     - Serious
     - The plan budgets that path at 500 ps from the pin and checks it at
       placement. If it misses, the ready goes into a pointer flop alone,
       as a patch of its own.
     - The grade's placed timing and the sign-off ``slack`` check of
       ``hpt_top_1g``.
   * - G3
     - At 1 GHz the block's own drop at 1.25 times the virus rises to
       about 1.19% on VDD and 1.30% on VSS. A controller that keeps
       release 1.1's allowance for its own grid (1.87% on VSS) would reach
       3.17%.
     - Minor
     - The grade's integration notes give the top level's remainder from
       the grade's own measured map, and say that release 1.1's figures do
       not apply.
     - ``make grade-ir-map-final`` and the grade's integration notes.
   * - G4
     - The virus scaled only the slices and crossbar, but the ingress's
       core side must also run at the slices' full rate. With it scaled,
       r falls from about 0.919 to 0.912, below the 0.9167 that the locked
       2.2% assumes.
     - Minor
     - The grade scales the whole ingress's dynamic power by 10/8 too
       (``--also-scale ingress``), which errs toward a tighter limit, and
       sets ``ir_drop_pct`` to 2.4 r from the measured r when that is
       lower.
     - ``make grade-power-virus``, and the ``ir`` check of the
       ``hpt_top_1g`` sign-off against the configured limit.

ECO 2 review
------------

Before ECO 2 was built, a reader who had no part in its plan worked cases
through the requirements and the plan in *ECO 2: the link reset through its
synchronizer* of the specification, with the interface's reset and scan
sections and the grade's constraints. It found each reset alone and both
together at 20 ns, a fall at every ``ing_clk`` phase, scan shift and
capture, recovery, removal and hold at FF, and power-up with X in the two
synchronizer flops to work. Its four findings are below, and the plan
carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan's proof that the beats captured at edges 1 and 2 are never
       popped assumed that the fall reaches ``u_ing_reset`` and
       ``u_ing_pin`` at once, while the constraints bounded each path only
       to 1,000 ps. With the fall at 0.05 ns at the link synchronizer and
       0.95 ns at ``u_ing_pin`` (``ing_clk`` edges at 0.50, 1.75 ns,
       ``core_clk`` edges at 0.90, 1.90, 2.90, 3.90 ns), the beat of edge 1
       is written at 1.75 ns, sampled at 1.90 ns with the pin, and popped
       at 3.90 ns, the edge at which ``read_hold`` is set.
     - Medium
     - Both first flops get a maximum delay of 200 ps from the pin, with
       the reason, and the plan states the 0.25 ns skew condition. The
       layout has 77 ps to each at SS.
     - The ``slack`` check of ``hpt_top_1g_eco2`` on the two bounded
       paths.
   * - E2
     - Leaving scan mode with ``ing_rst_n`` high: the second flop is 0
       until the next ``ing_clk`` edge, so the synchronizer's output falls
       with ``scan_mode`` at any phase and resets the link domain's flops
       through their data pins for part of a cycle, which is the hazard
       that ECO 2 removes elsewhere.
     - Low
     - The interface requires ``ing_rst_n`` low while ``scan_mode``
       falls, and a reset of both domains before functional use.
     - The interface's reset section. No test leaves scan mode with the
       pin high.
   * - E3
     - Inexact counts: pops stop one edge after ``read_hold`` is set, not
       at it; the write pointer clears at the third ``ing_clk`` edge after
       ``read_hold``, not the second, so the clear path is 7.75 ns (9.0 ns
       with a late synchronizer), not 7.5; a pulse shorter than three
       cycles can still reset the link domain; and the minimum of 20 ns is
       20 ``core_clk`` cycles at 1.0 ns, not 18.
     - Low
     - The plan and the interface give the corrected counts.
     - The timed reset sweep (edge of the domain's reset) and the
       sign-off bench's reset runs.
   * - E4
     - A fall less than 1.0 ns before edge 1 can leave ``link_ready`` high
       at that edge for the controller, so the beat of edge 1 is then a
       transfer, and it is lost with the FIFO, not a beat that the
       controller offers again.
     - Low
     - The plan and the interface say so. The loss is that of any beat in
       the FIFO at a link reset, as before the ECO.
     - The interface's reset section.

Two-slice derivative review
---------------------------

A reader who had no part in the derivative's plan worked cases through the
requirements and the plan in *Two-slice derivative* of the specification,
with the interface's two-slice figures, the derivative's settings, hooks,
constraints and locked limits. The review ran after the first synthesis
and placement (runs 19 and 20) and beside the first sign-off run (run 22),
whose logs it read, and before the second pass and the RTL freeze. It found
no fault in the pin counts and spans, the outline's arithmetic, the bump
positions and margins, the port budgets, the reset arrivals, the scan
chains or the BIST's length. Its five findings are below, and the plan
carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The bench was the four-slice bench with the slice count changed.
       At the full link rate about 778 records of each 2,000-cycle epoch
       are queue drops, and the workload run failed each epoch on "queue
       drops with the link below the slices' rate". The freeze runs'
       bounds assume a drain of 14 or 15 cycles where the plan gives about
       30, and the directed tests send records at the link's rate and
       expect no queue drops. The power virus step, which simulates the
       workload, stops on the same errors.
     - Serious
     - The bench patch makes each such check follow the specification at
       two slices, and the plan lists every changed check with its reason
       (*Testbench at two slices*) and states the drain and the freeze
       bounds.
     - Run 24: the sign-off bench at two slices passed all 16 runs, with
       ``records_per_kcycle`` and ``capacity_per_kcycle`` both 500, and the
       power virus step.
   * - D2
     - The design file planted the BIST fault in slice 2 (``+stuck=2,...``),
       and so did the own check's default, but the derivative has slices 0
       and 1, so nothing was planted and the fault run expected a
       ``BIST_FAIL`` bit (bit 7) that its six-bit field cannot hold.
     - Medium
     - The fault goes into slice 1 (``BIST_FAIL`` bit 4) in the design file
       and in the derivative's own checks, and the BIST test refuses a
       fault in a slice that ``STATUS`` does not show.
     - The bench's ``bist_fault`` run and ``make two-slice-check-bist``
       with the stuck bit.
   * - D3
     - The bump anchors were set in the derivative's flow settings only.
       The own IR scripts run outside the flow and took release 1.0's
       anchors (17 and 42 um), which leave one VSS pad and none over the
       north arm, so ``ir-map-base`` and ``ir-hot-spots`` would fail.
     - Medium
     - The derivative's make variables read the anchors from its settings
       and pass them to every script, and the bump check's fault case runs on
       the derivative too.
     - ``make two-slice-ir-map-base`` and ``make two-slice-bumps-fault``
       (CI).
   * - D4
     - The plan left out release 1.0's local straps (a mesh toward the
       nearest pad for a macro more than 35 um from every pad of a rail,
       and M5 straps at each macro clock tap). Slice 1's bucket table is
       43.8 um from its nearest VSS pad. The project's map at 2.0 mW a
       macro is estimated at 1.6% on VSS, but the sign-off command counts
       each macro at about 6.9 mW against 2.28%, and a sheet model of the
       L puts that point at 2.0% to 3.9%.
     - Medium (estimate)
     - The derivative keeps release 1.0's rule for local straps
       (``flow/hot_spots.tcl``), which meshes that table toward its VSS
       pad and adds the clock-tap straps.
     - The sign-off ``ir`` check and ``make two-slice-ir-hot-spots``.
   * - D5
     - The plan's regions did not hold the units. Slice 0's region (the
       south arm from 0 to 0.3 W) is 2,296 um2 for 2,096 um2 of slice,
       and in run 20's placement 504 um2 of slice 0 sat in the north arm,
       the registers and BIST in the south arm, and slice 1's queue flops
       40 to 90 um from its macros.
     - Low
     - The plan describes the placement as it is, with slice 0 reaching
       up under the ingress and the registers by the merge, and the placed
       checks print each unit's area in each arm.
     - ``make two-slice-check-floorplan`` (the units-by-arm lines).

Single bump array review
------------------------

The change to one bump array at the 50 um pitch (the specification's
*Power* section and the derivative's *Bumps*) was reviewed in the same way,
by a reader who had no part in it and who had only the statement of work
and the specification. It found the pad sites, the counts per arm and
rail, the arm rule, the strap coverage under a pad and the cut at the notch
sound on both outlines.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Release 1.0's north arm holds at most two whole pads of one 50 um
       array, so the rule of two pads of each rail over each arm breaks
       the pitch, and the new array drawn by the shared scripts would
       change releases 1.0 to 1.3's final DEFs.
     - Serious
     - Releases 1.0 to 1.3 stay as records that do not meet the bump
       pitch, and ``make signoff`` no longer builds them or checks their
       DEFs. Hand-off goes from release 1.4 and the derivative.
     - The README's verdicts and open items, and the release notes.
   * - B2
     - The 35 um of the mesh rule was not defined. Read from the pad's edge
       to the file's edge, the derivative's slice 0 bucket table (35.68 um
       from the VDD pad at (16.5, 69) um, edge to centre) gets no mesh.
     - Medium
     - The specification says centre to centre, as the script measures, and
       the floorplan log lists each mesh area.
     - The floorplan logs of runs 31 and 32.
   * - B3
     - The meshes are placed by distance, not by a measured hot spot, and
       the derivative's text said its grid had no local straps until the
       map called for them, while the rule adds a VSS mesh anyway.
     - Medium
     - The specification states why the meshes stand: the sign-off
       command counts each register file at about 7 mW, and those files
       set its worst drop. The base grid stays uniform, the meshes are
       local straps, and the map lists the worst tiles before and after
       them.
     - ``make ir-hot-spots`` at both levels (runs 31 and 32).
   * - B4
     - Release 1.4's VDD mesh toward the pad at (73, 47) um spans the top
       of the south arm up to the inside corner, where the crossbar runs,
       and takes M6 and M7 tracks from it.
     - Medium
     - None in the layout. The crossbar report measures the band's track
       use and slack on the final layout, and the level met timing with
       no router violation.
     - ``make release14-crossbar-report`` (run 31).
   * - B5
     - Where a VDD area and a VSS area meet end to end without overlapping,
       a VDD strap on an odd slot and a VSS strap on the same slot could
       touch end to end.
     - Low
     - None in these layouts. The slots are shared only where the areas
       overlap, and no area of one rail touches one of the other without
       overlapping it in the floorplan logs of runs 31 and 32. The sign-off
       shorts, DRC and LVS checks would refuse such a case.
     - The sign-off ``routing``, ``drc`` and ``lvs`` checks (runs 31 and
       32).
   * - B6
     - The east pads lie close to the die's edge: release 1.4's pad at
       (223, 47) um ends 0.12 um inside it, and the derivative's at
       (166.5, 19) um 0.46 um inside.
     - Low
     - None. Each pad lies wholly over the block's area, as the statement
       of work asks, and the first site at x = 23 um gave the lowest drop
       of the arrays compared. The pins stay inside the core, where the
       M9 straps end.
     - The floorplan script's whole-pad test.
   * - B7
     - The derivative's section said the script fails when a rail has no
       pad over either arm, which read literally fails only with no pad at
       all.
     - Low
     - The wording is now that of the *Power* section, over an arm.
     - ``make two-slice-bumps-fault`` (both north pads on VDD, CI).
