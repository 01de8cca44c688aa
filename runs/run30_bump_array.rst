Runs 30 to 32: one bump array at 50 um, the BIST status mend, release 1.4
=========================================================================

Releases 1.0 to 1.3 and the derivative drew two bump arrays on top of each
other, one for each rail at a 50 um pitch. A VDD pad and its nearest VSS
pad were then 35.4 um apart on the full block and 25.5 um apart on the
derivative, so the pads formed a denser array than the statement of work's
50 um bump pitch allows, and every IR figure rested on about twice the
pads that one 50 um array can hold. The same levels also read ``BIST_CTRL``
as 0x0, neither busy nor done, in the one cycle after a run's last check.
These runs mend both on new layouts of the two levels that are handed
over: release 1.4, the level ``hpt_top_1g_eco2`` built from synthesis, and
the derivative ``hpt_top_2s``.

The BIST status gap
-------------------

``hpt_mbist`` clears its active flag and raises its one-cycle done pulse
at the same edge, and ``hpt_regs`` took the pulse into its done flag only
at the next edge, while busy was the active flag or the start pulse. For
one cycle the readback had both bits clear. ``release14/rtl.patch`` adds
the done pulse to busy, so busy stays 1 until done reads 1. The bench's new
``bist_end`` test reads ``BIST_CTRL`` once a core cycle across the end of
a run, with the link faster than the core for the 80 reads, and checks
that every answer is busy or done, in that order, on consecutive core
cycles. On copies without the mend it fails at both slice counts::

    ERROR 1490.355 ns [bist_end] BIST_CTRL answer 41 of 80 reads 00000000, neither busy nor done (41 busy before it)
    BENCH FAIL 1 errors in test bist_end

and with the mend it reads 42 busy and 38 done answers and passes. It ran
on seeds 1 to 16 and 20 to 35 at both slice counts in the simulator, with
the same outcome on each.

Run 30: choosing the array
--------------------------

One 50 um array holds seven whole pads over the full block's L (five over
the south arm, two over the north arm, whose 115.56 um width leaves room
for two columns) and six over the derivative's (four and two). One rail
then has three pads on the full block, and every row of register files
lies 50 um or more from a pad of one of its rails. The rule of releases
1.0 to 1.3, two pads of each rail over each arm, cannot be met, and the
floorplan script now asks for one.

We compared arrays on the placed layouts of the first pass (the RTL with
the mend, and the first arrays of this change, anchored at (16, 47) um and
(16.5, 19) um). For each array the grid and pads were drawn again on a
copy of the placed DEF with ``flow/pdn.tcl``, ``flow/bumps.tcl`` and,
where marked, ``flow/hot_spots.tcl``, and ``flow/ir_map.tcl`` solved both
rails with the placed layout's power and each register file at 7 mW, near
the sign-off command's count, at 1.0 times that power. These were scratch
copies of the scripts with a driver of their own, and they are not kept in
the project. A sheet model of the M8 and M9 grid in Python, also not kept,
ranked the anchors and rail orders between those runs. Worst drop in % of
0.7 V, on the full block:

============ ================================= ============= ============= ==============
First site   Rails, south row then north row    Base VDD      Base VSS      With the fixes
============ ================================= ============= ============= ==============
(16, 47)     VDD VSS VDD VSS VDD / VSS VDD     2.000         3.614         1.397, 3.329 ¹
(16, 47)     VSS VDD VSS VDD VSS / VDD VSS     4.014         1.886         n/a
(23, 47)     VDD VSS VDD VSS VDD / VSS VDD     1.914         3.257         1.514, 2.471
(23, 47)     VSS VDD VSS VDD VSS / VDD VSS     3.229         2.043         2.371, 1.600
(23, 38)     VDD VSS VSS VDD VSS / VSS VDD     2.786         2.886         2.114, 2.457
(23, 38)     VSS VDD VDD VSS VDD / VDD VSS     n/a           n/a           2.500, 1.957
(23, 47)     VDD VSS VDD VSS VDD / VSS VSS     n/a           n/a           3.129, 2.286 ²
(23, 25)     VDD VSS VDD VSS VDD / VSS VDD     2.143         3.429         n/a
(20, 35)     VSS VDD VSS VDD VSS / VDD VSS     3.586         1.743         n/a
two arrays   releases 1.0 to 1.3               2.571         1.800         1.771, 1.156
============ ================================= ============= ============= ==============

¹ With the hot-spot rule of releases 1.0 to 1.3. The other rows with
fixes use the rule as changed below.
² Both north pads on VSS, which the floorplan rule refuses.

The worst points are the register files of the slice that has no pad of
that rail near it, and the cells beside slice 0's row against the notch.
The drop spreads over tens of micrometres from the pads, so the M8 and M9
straps carry most of it, and those are already as dense as the kit's rules
allow (2 um wide, 1 um apart for any edge 1 um long or more). Doubling the
core's M7 straps to every 5 um changed the worst drop by less than 0.25
points on both levels. The array of the full block's fourth row, first
site (23, 47) um with VSS at the south row's ends and middle and at the
north row's east site, gave the lowest worst drop and is release 1.4's. On
the derivative, the rail order with VSS first (VSS at x = 16.5 and 116.5
um in the south row and x = 66.5 um in the north row) read 1.294% and
1.800% with the fixes, and the other order 2.000% and 1.486%, so the
derivative takes VSS first.

The hot-spot rule
-----------------

With the new pads the rule of releases 1.0 to 1.3 showed three faults.
A mesh from slice 0's register files to a pad in the south arm crossed
the notch. Where both rails' meshes overlapped, the rail drawn first took
every slot and the other got none (18 M7 and 0 M6 straps over slice 3 on
VSS). And an area with no room for an M7 strap kept its M6 straps, which
then floated, so the analysis stopped::

    [WARNING PSM-0038] Unconnected shape on net VSS at (106.660um, 79.836um) - (132.000um, 80.380um), layer: M6.
    [ERROR PSM-0069] Check connectivity failed on VSS.

``flow/hot_spots.tcl`` now cuts each area at the notch, gives VDD the even
and VSS the odd strap slots where the two rails' areas overlap, and draws
M6 straps only in an area that has M7 straps.

Runs 31 and 32: the new layouts and their sign-off
--------------------------------------------------

Run 31 is release 1.4, ``make release14`` and ``make signoff-r14
SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` at commit ``a155a33``, and run 32
the derivative, ``make two-slice`` and ``make signoff-2s`` with the same
options, side by side on 8 threads each. Both layouts were built from
synthesis with the array above, the new hot-spot rule and the mended RTL.
The first sign-off run of each stopped at the bench check, which allows at
most 12 bench runs, and the ``bist_end`` test had been given a 13th. It now
runs in the seed 8 run, and the runs were started again.

================================== =================== =================== =================== ===================
Figure                             Release 1.3 (run    Release 1.4 (run    Derivative, run 25  Derivative, run 32
                                   18)                 31)
================================== =================== =================== =================== ===================
bump pads (VDD, VSS)               7, 6 on two arrays  3, 4 on one array   6, 5 on two arrays  3, 3 on one array
synthesized, placed cells          43,967, 49,050      44,039, 48,774      25,799, 28,183      25,795, 28,488
setup at SS, func                  +51.4 ps            +55.1 ps            +59.0 ps            +67.1 ps
hold at FF                         +10.6 ps            +9.6 ps             +9.4 ps             +9.6 ps
global route overflow              13 edges            19 edges            25 edges            15 edges
router violations, DRC             0, 0                0, 0                0, 0                0, 0
sign-off IR, VDD and VSS           1.93%, 1.52%        2.95%, 2.14%        1.05%, 1.39%        1.69%, 1.95%
project map at 1.25 x virus, final 1.19%, 1.21%        2.17%, 1.44%        0.84%, 1.27%        1.00%, 1.12%
project map, base grid             2.36%, 1.81%        2.74%, 1.91%        1.46%, 1.57%        1.93%, 2.03%
r                                  0.9117              0.9119              0.975               0.974
mutants, control                   26 of 30, 18 of 20  26 of 30, 17 of 20  27 of 30, 18 of 20  26 of 30, 18 of 20
coverage, lines and branches       99.2%, 98.4%        99.2%, 98.4%        99.2%, 98.7%        99.2%, 98.7%
================================== =================== =================== =================== ===================

Run 31 ended::

    SIGNOFF FAIL hpt_top_1g_eco2 (not signed off): 27 passed; failed: ir; not
    applicable: frozen, antenna, rebuilt, levels, faults, record
    fail drop/VDD: 2.9497 % (at most 2.18), 20.6 mV at clkbuf_leaf_15_g_slice_1__u_slice__01872_ (14.472, 10.53)

and run 32::

    SIGNOFF PASS hpt_top_2s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.4's VDD point is a clock buffer of slice 1 in the southwest
corner, 69 um from the VDD pad at (73, 47) um, where slice 1's three
register files and their clock tree draw from VDD. The sign-off check
counts each register file at its Liberty power plus 2.22 mW (93.2 mW of
108.27 mW), where the project's map counts 2.22 mW, and reads the kit's
resistances. Our own analysis of run 31's final layout with the command's
per-instance power read 2.17% on VDD for this array, 2.39% on VSS with the
rails swapped, and 2.23% for the array at (23, 38) um, so none of the
arrays compared would bring the command's figure under 2.18%, and no third
layout was made. The miss is a row of ``signoff/pending``, added after the
run, and the limit is not relaxed.

Every own check of run 32 passed but ``check-scan-exit``, whose pin-low
case is the listed miss. In run 31 that check failed in the same way, and
``check-gls-timed-hold-fault`` failed because ``tests/gls/hold_fault_r14.txt``
named an inverter of the synthesized netlist (``u_regs._1973_``) that the
flow had removed from the final one. The list now names the final
netlist's flop, inverter and AO32, and ``make
release14-check-gls-timed-hold-fault`` then refused the fault on the same
layout::

    FF workload: FAIL, BENCH FAIL 20 errors in test workload; 3 timing violations ($hold 3), first $hold at hpt_tb.dut.block.u_regs.timer[0]$_SDFFE_PP0P_
    check-gls-timed-hold-fault PASS: the check refused it

The timed gate-level runs (workload, BIST clean and stuck, reset, release
and handshake at SS and FF), the reset sweep at 50 phases at both corners,
the scan, capture, BIST, reset-x, floorplan, SLVT, IR, crossbar and view
checks passed at both levels. The views agree with flat timing within
3.43 ps at release 1.4 and 4.20 ps at the derivative.

The derivative's mutant draw changed with the RTL. It keeps survivor 19
and has a new one, 31 (slice 1's ``phase[8]`` inverted in the logic of
``moved_prev``, which then loads one cycle early). A moved entry always
becomes the first of its bucket, so the correct ``moved_prev`` is 8'h00,
and every invalid pointer that reaches an entry's prev field is 8'h00 as
well, so the early load chooses between two zeros. We planted the mutant
by hand in a copy and ran twenty bench runs on it and on the original (the
twelve sign-off runs, five long random runs and three of the seed 11
list), with a probe that logged every entry-table write of slice 1. Both
copies passed and wrote the same words, so no test at the ports can see the
mutant. Release 1.4's survivors are release 1.1's kinds.

What was not run: ``make signoff`` from a clean checkout of ``a155a33``,
and a whole sign-off run with the new pending row. CI on a clean clone of
``a155a33`` passed in 2,205 s beside these runs.
