Runs 35 and 36: a BIST start against the timer's epoch end
==========================================================

The layouts of runs 33 and 34 could take a BIST start and an epoch end in
the same cycle. The timer registers its end (``epoch_end <= counting &&
timer_next >= epoch_length``), so when the ``CTRL`` write that turns
tracking off is decoded in the timer's last counting cycle, the pulse
comes one cycle later, when ``track_enable`` already reads 0. If the next
packet is a ``BIST_CTRL`` start, it is decoded in that cycle. The start's
acceptance saw no report, because ``report_busy`` rises only at the next
edge, and the merge saw no run, because ``bist_running`` rises only with
the start pulse. So the run started and the report walked the tables while
the BIST wrote them.

The fix
-------

``release14/rtl.patch`` now passes the merged epoch request (packet or
timer) into ``hpt_regs`` and rejects a start in any cycle in which it is
high. The merge takes an epoch end exactly when no report and no run are in
progress, and the acceptance already asks for both, so in every cycle at
most one of the two is taken: the report goes out and ``BIST_CTRL`` reads
rejected. An epoch-end packet comes out of the same decode stage as a
register write and never shares its cycle, so in practice the term acts on
the timer's pulse. The interface's *Ordering* table has the new row.

The bench's new ``bist_timer_end`` test runs in the seed 8 run of both
levels. With the link at 0.9 ns a first pass reads ``STATUS`` once a cycle
around the timer's end and finds the place at which the end is taken
(``EPOCH_LEN`` + 1 = 174 with ``EPOCH_LEN`` = 173). Eleven passes then
turn tracking off at places 168 to 178 with the start right behind it and
16 pages in the tables. On the RTL of runs 33 and 34 the pass at 173 fails
at both slice counts::

    ERROR: .../rtl/hpt_merge.sv:280: hpt_merge: offer selection is not one-hot
    ERROR 75782.000 ns [...] unknown bits on the stream: b00000030xxxxxxx last 0
    ERROR 75783.000 ns [...] unknown bits on the stream: xxxxxxxxxxxxxxxx last 0
    ERROR 78794.644 ns [...] tracking off at place 173: a report began (N 16, epoch 8) and stopped after 0 of its pages, and 1 of 1 reads were never answered
    BENCH FAIL 3 errors in test registers,...,bist_edges,bist_timer_end

and with the fix it passes::

    bist_timer_end: 4 slices, link at 0.900 ns for the passes; EPOCH_LEN 173, timer's end taken at place 174 (EPOCH_LEN + 1); tracking off at 168 run, 169 run, 170 run, 171 run, 172 run, 173 report, 174 report, 175 report, 176 report, 177 report, 178 report

These are the simulator's four-state runs. On the old RTL the stream
stops before the ``BIST_CTRL`` read behind the start is answered, so the
four-state messages show the broken report and the stopped stream but not
that the run also started. A two-state trial of the same RTL in a scratch
copy showed both. The test adds about 11,500 core cycles to the seed 8 run.

Runs 35 and 36: the new layouts and their sign-off
--------------------------------------------------

The new term renumbers the gates that synthesis writes for ``hpt_regs``,
so both levels were laid out again from synthesis with the flow, bump
array and hot-spot rule of runs 33 and 34 unchanged. Runs 35 (release 1.4)
and 36 (the derivative) are one ``make signoff SIGNOFF_ARGS=--record`` on
a clean checkout of ``cc4c4c3``, both levels side by side on 8 threads
each, with the lock compared. A working build of the same commit gave the
same final DEFs byte for byte. The hold fault lists of the timed
gate-level check name the new final netlists' cells (``cc4c4c3``).

================================== =================== =================== =================== ===================
Figure                             Release 1.4, run 33 Release 1.4, run 35 Derivative, run 34  Derivative, run 36
================================== =================== =================== =================== ===================
synthesized, placed cells          43,789, 48,282      43,962, 48,341      25,828, 29,078      25,771, 28,209
setup at SS, func                  +44.7 ps            +35.1 ps            +49.3 ps            +66.6 ps
hold at FF                         +9.9 ps             +10.9 ps            +10.4 ps            +10.1 ps
global route overflow              36 edges            25 edges            18 edges            18 edges
router violations, DRC             0, 0                0, 0                0, 0                0, 0
SLVT share                         1.31%               0.89%               1.97%               2.40%
sign-off IR, VDD and VSS           2.99%, 2.21%        2.94%, 2.16%        1.97%, 1.82%        1.71%, 1.93%
project map at 1.25 x virus, final 1.71%, 1.37%        1.53%, 1.40%        1.47%, 1.15%        1.04%, 1.22%
project map, base grid             2.74%, 2.07%        3.04%, 2.21%        2.39%, 1.79%        1.64%, 1.86%
r                                  0.9129              0.9124              0.977               0.975
mutants, control                   26 of 30, 18 of 20  26 of 30, 18 of 20  27 of 30, 18 of 20  27 of 30, 18 of 20
timing models against flat timing  6.68 ps             2.34 ps             2.34 ps             2.90 ps
================================== =================== =================== =================== ===================

Run 35 ended::

    SIGNOFF FAIL hpt_top_1g_eco2 (not signed off): 27 passed; failed: ir; not
    applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/drop/VSS: nothing fails under the pending row hpt_top_1g_eco2:ir:drop/VSS: remove the row
    fail drop/VDD: 2.9391 % (at most 2.18), 20.6 mV at g_slice[3].u_slice.u_bucket_table.u_macro (226.4, 17.52) [open: ...]

VSS now reads 2.16%, within 2.18%, at a clock buffer of slice 3, so the
row that run 33 left in ``signoff/pending`` failed as stale. It was removed
after the run. VDD reads 2.94%, a listed miss, now at slice 3's bucket
table register file in the southeast corner, 61 um from its nearest VDD
pad, where run 33's worst point was a flop in the southwest corner. The
timing models are now within 2.34 ps of flat timing at every pin, so the
``core_rst_n`` row of run 33 is gone too.

The project's base grid alone (before the local meshes) has two hot spots
over 2.7% on VDD at 1.25 times the virus, and the one under slice 2's
bucket table reads 3.05%, above the map's 3% limit, so ``ir-map-base``
fails and ``ir-hot-spots``, which needs it, stops. The final grid clears
both tiles (1.26% and 1.27% after) and reads 1.53% on VDD, so
``ir-map-final`` passes. The hot-spot table in the power document was
written by the map script from the same build's two maps, outside make.
Both own checks stand in ``signoff/pending``. Every other own check of
release 1.4 passed but the listed scan exit miss.

Run 36 ended::

    SIGNOFF FAIL hpt_top_2s (not signed off): 27 passed; failed: coverage; not
    applicable: frozen, antenna, rebuilt, levels, faults, record
    error run: make had not finished after 60 minutes (patience = 3 triples every time-out); see .../coverage/line0/compile.log

The coverage bench is one long C++ unit, and its compile ran out of the
command's time while a CI run on another clone compiled four benches
beside it. The same CI run's derivative bench timed out the same way and
is not counted. ``signoff run signoff/hpt_top_2s.toml --only coverage`` on
the same build, with its own output folder, then passed::

    PASS  coverage     3 of 3 items passed, 3503 s

with 99.2% of lines and 98.7% of branches, as in run 34. That run had
another CI run beside it, and its compile took most of its 60 minutes, so
a whole sign-off run beside CI can time out again.
Every own check of the derivative passed but the listed scan exit miss,
the timed gate-level checks with the lead of 0.73 ns.

CI on a clean clone of ``cc4c4c3`` passed in 3,587 s with that coverage
run beside it for its first 46 minutes. The derivative's coverage build
in it took 59 minutes 4 seconds of the command's 60, so the sign-off
configurations of both levels now set ``patience = 2``, which doubles
every time-out of the command and changes no check.

What was not run: a whole sign-off run with ``signoff/pending`` as it now
stands, so no whole run of release 1.4 has ended with only its VDD miss
open.
