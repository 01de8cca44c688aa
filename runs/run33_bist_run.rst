Runs 33 and 34: the BIST run as one span of cycles
==================================================

Release 1.4's first layouts (runs 31 and 32) let ``BIST_CTRL``'s busy bit
cover the done pulse, so no read saw both busy and done clear, but the
rest of the block still ended the run a cycle earlier. ``hpt_mbist``
cleared its active flag at the same edge at which it raised its done
pulse, and the start's acceptance, the freeze of records and the merge's
ignoring of epoch ends all looked at the active flag. In the done pulse's
cycle, which reads busy, a start was accepted and cleared the finished
run's ``done`` and fail bits, a record was counted, and an epoch end sent
a report. The start pulse's cycle had the same split at the other end:
``BIST_CTRL`` reads busy there through the start pulse, but the merge saw
no run and took an epoch end, so a report walked the tables while the BIST
began to write them.

The fix
-------

``release14/rtl.patch`` now clears the active flag on the done pulse, one
edge later, so every unit sees the run through the pulse's cycle, and
feeds the merge the start pulse or the active flag. Busy is again the
active flag or the start pulse, since the active flag now covers the done
pulse. The readback is the same as in runs 31 and 32.

The bench's new ``bist_edges`` test, in ``release14/bench.patch`` and
``two_slice/bench_bist.patch`` and run in the seed 8 run, sends each BIST
run as one burst with the link at 0.9 times the core period, so that one
packet is decoded in every core cycle and place n is the nth packet after
the start. A plain run finds the last busy place B from one ``BIST_CTRL``
read a cycle across the end (B = 1,284 at both slice counts). Later runs
put a start at B, a record at B with tracking turned on at place 2, an
epoch end at B, an epoch end at place 1, and a start at B + 1, and check
the statistics, the reports and the readback of each. On the RTL of runs
31 and 32 it fails at both slice counts::

    ERROR 4359.000 ns [bist_edges] start at the last busy place (1284): BIST_CTRL reads 00000001 at place 1285, expected 0000000a (36 of the reads from place 1285 to 1320 differ)
    ERROR 4359.000 ns [bist_edges] start at the last busy place (1284) was accepted: a second run followed, and BIST_CTRL reads 00000002 after it
    ERROR 5842.000 ns [bist_edges] record at the last busy place (1284): STAT_RECORDS +1 (expected +0), STAT_DROP_FREEZE +0 (expected +1)
    ERROR 7328.000 ns [bist_edges] epoch end at the last busy place (1284) was obeyed: 1 report sent (header a000000000000000), expected none
    ERROR 8811.000 ns [bist_edges] epoch end at the first busy place (1) was obeyed: 1 report sent (header a000000000000001), expected none
    BENCH FAIL 5 errors in test bist_edges

and with the fix it passes::

    bist_edges: 4 slices, link at 0.900 ns for the runs; busy at places 1 to 1284; start at 1284 rejected (0000000a); record at 1284 a freeze drop; epoch end at 1284 ignored; epoch end at 1 ignored; start at 1285 accepted, second run done (00000002)

B stayed at 1,284 on seeds 1 to 12 and at core periods from 0.95 to 1.25
ns in the simulator. The test adds about 10,700 core cycles to the seed 8
run.

A fault that remains
--------------------

A probe in a scratch copy of the bench found a second collision, which
this change does not mend. The timer's epoch end is a registered pulse, so
it can fire in the cycle after the ``CTRL`` write that turns tracking off.
If the ``BIST_CTRL`` start is decoded in that cycle, the start is accepted
(no report is running yet) and the merge takes the epoch end (no run is
running yet). With ``EPOCH_LEN`` = 1, ``CTRL`` = 0 and the start sent back
to back, ``STATUS`` read 0x407, report and BIST together, four times. With
40 pages in the tables the report's first page beat had unknown bits, the
merge's one-hot assertion fired, and the stream stopped with 39 pages left
until a core reset. With a free-running timer at ``EPOCH_LEN`` = 60 the
pair hit it at 2 of 90 offsets at four slices and 1 of 90 at two. One
packet between the two writes avoids it. It is listed in the README and in
the integration notes, with that workaround.

Runs 33 and 34: the new layouts and their sign-off
--------------------------------------------------

The RTL change renumbers the synthesized gates, so both levels were laid
out again from synthesis with the flow, bump array and hot-spot rule of
runs 31 and 32 unchanged. Runs 33 (release 1.4) and 34 (the derivative)
are one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
``d6f2b57``, both levels side by side on 8 threads each, with the lock
compared. It took 2 hours 50 minutes, with CI on another clean clone
beside it for 49 minutes. A working build of the same commit gave the same
final DEFs byte for byte. The hold fault lists of the timed gate-level
check name the new final netlists' cells (``d6f2b57``), since the gates
that synthesis numbers changed.

================================== =================== =================== =================== ===================
Figure                             Release 1.4, run 31 Release 1.4, run 33 Derivative, run 32  Derivative, run 34
================================== =================== =================== =================== ===================
synthesized, placed cells          44,039, 48,774      43,789, 48,282      25,795, 28,488      25,828, 29,078
setup at SS, func                  +55.1 ps            +44.7 ps            +67.1 ps            +49.3 ps
hold at FF                         +9.6 ps             +9.9 ps             +9.6 ps             +10.4 ps
global route overflow              19 edges            36 edges            15 edges            18 edges
router violations, DRC             0, 0                0, 0                0, 0                0, 0
SLVT share                         1.24%               1.31%               3.23%               1.97%
sign-off IR, VDD and VSS           2.95%, 2.14%        2.99%, 2.21%        1.69%, 1.95%        1.97%, 1.82%
project map at 1.25 x virus, final 2.17%, 1.44%        1.71%, 1.37%        1.00%, 1.12%        1.47%, 1.15%
project map, base grid             2.74%, 1.91%        2.74%, 2.07%        1.93%, 2.03%        2.39%, 1.79%
r                                  0.9119              0.9129              0.974               0.977
mutants, control                   26 of 30, 17 of 20  26 of 30, 18 of 20  26 of 30, 18 of 20  27 of 30, 18 of 20
timing models against flat timing  3.43 ps             6.68 ps             4.20 ps             2.34 ps
================================== =================== =================== =================== ===================

Run 33 ended::

    SIGNOFF FAIL hpt_top_1g_eco2 (not signed off): 27 passed; failed: ir; not
    applicable: frozen, antenna, rebuilt, levels, faults, record
    fail drop/VSS: 2.2101 % (at most 2.18), 15.5 mV at g_slice[3].u_slice.link_count[0]$_DFFE_PP_ (196.803, 8.64)
    fail drop/VDD: 2.9896 % (at most 2.18), 20.9 mV at g_slice[1].u_slice.link_count[13]$_DFFE_PP_ (15.039, 15.39) [open: ...]

and run 34::

    SIGNOFF PASS hpt_top_2s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The VDD miss was already a pending row. VSS moved from 2.14% to 2.21%
with the new placement, at a flop under slice 3's register files in the
southeast corner, 46 um from the VSS pad at (223, 47) um. The project's
map counts each register file at 2.22 mW and reads 1.37% on VSS at 1.25
times the virus, with no tile near 2.7% there, so the hot-spot rule drew
no mesh over it. The sign-off check also counts each register file's
Liberty power (about 7.8 mW in all per file). The VSS miss is a new row of
``signoff/pending``, added after the run, and the limit is not relaxed.

Release 1.4's own checks all passed but two. ``check-scan-exit`` fails on
its listed miss at both levels. ``views-timing-check`` failed at
``core_rst_n``::

    views-timing-check FAIL: func slow: core_rst_n setup slack is 975.83 ps in the abstract and 982.51 ps flat, 6.68 ps apart
    views-timing-check FAIL: func fast: core_rst_n setup slack is 997.28 ps in the abstract and 1003.24 ps flat, 5.96 ps apart

The model is pessimistic there, and in run 31 the same pin differed by
0.31 ps. The input's first register is the core reset synchronizer's first
flop, and we did not find why its arc moved. It is a listed miss against
the project's 5 ps bound.

At the derivative, ``check-gls-timed`` and its two fault cases stopped
before any simulation::

    SS lag 700 ps: FAIL, outside 704 to 756 ps
    check-gls-timed FAIL: the SS lag of 0.7 ns is not shown within its bounds

The new layout's ``rpt_tvalid`` settles 704.3 ps after the clock pin at
SS, so the bench's lead of 0.7 ns no longer covers it. The derivative now
takes 0.73 ns at SS (``8b7b21a``), and the three checks then passed on the
same build in a run of their own. Release 1.4 keeps 0.7 ns, 5 ps above its
``rpt_tvalid``. Every other own check passed at the derivative.

The mutant draws changed with the RTL. The derivative's survivors are 5,
18, 19, 104 and 105: survivor 31 of run 32 is no longer drawn, and 19
remains. Release 1.4's are 5, 16, 18, 26, 107 and 108, all of release
1.1's kinds.

What was not run: a whole sign-off run with release 1.4's VSS row, and a
whole run with the derivative's new lead. The fault of the timer's epoch
end in the start's cycle is not mended.
