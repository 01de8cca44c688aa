Run 10: closing run and Release 1.0
===================================

Run 10 is ``make signoff`` on a clean checkout of commit ``6b4b112``, with
an empty build folder, followed by ``signoff run signoff/hpt_top.toml
--release`` on the same build. Since run 09 the limits changed (the IR
limit at the workload window's power is now 2.28%, and the frozen
outline's area is a goal), the testbench gained the ``release`` test, and
``make signoff`` gained the own checks of the hand-off: scan capture, the
IR maps of the final grid and of the base grid alone, the BIST clock at
idle, the crossbar report, the timing models against flat timing, and the
timed gate-level runs. The RTL and the layout scripts did not change, and
the final DEF came out byte for byte equal to run 09's, so the layout is
still that of run 07.

Verdict
-------

``make signoff`` rebuilt synthesis to GDS in about five minutes, ran the
command (about 35 minutes at ``-j 6``) and then the own checks (about 18
minutes), just under an hour in all::

  SIGNOFF PASS hpt_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: SIGNOFF PASS and every own check passed

The clean checkout lay outside the project's own folder, so the lock check
had no locked limits to compare and was not applicable there. The
``--release`` run was made from a checkout of the same commit beside the
locked limits, on the same build::

  PASS  lock         2 of 2 items passed
  SIGNOFF PASS hpt_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 40 minutes at ``-j 6``, partly beside the own checks of ``make
signoff``, and its report marks it as a release run. Every other check
gave the same items and figures as the ``make signoff`` run.

Each check's summary line in the ``make signoff`` run::

  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  grid         7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners      11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  macros       7 of 7 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       13 of 13 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       20 of 20 items passed

and of the own checks::

  check-floorplan: PASS      (on the final database)
  check-reset-x: PASS
  check-scan: PASS           8 chains of 775 to 1316 flops shifted 2952 cycles
  check-scan-capture: PASS   8 patterns, 9987 flops, 25175 changed at capture
  check-bist: PASS           clean, and BIST_FAIL 00000080 with the stuck bit
  check-vt: PASS             SLVT is 2.15% of 48225 standard cells
  ir-map-final: PASS         VDD 1.037%, VSS 1.127%, 0 hot spots
  ir-map-base: PASS          VDD 2.100%, VSS 1.643%, 0 hot spots
  ir-hot-spots: PASS
  check-bist-idle: PASS      0 rising edges on the BIST clock tree, 2023 on core_clk
  crossbar-report: PASS      every figure read, 0 findings
  views-check: PASS
  views-timing-check: PASS   every pin within 5 ps in 4 modes and corners
  check-gls-timed: PASS      workload and BIST with SS delays, 0 timing violations

Mutants
-------

Run 09 caught 25 of the 30 mutants drawn over all modules, against a bar
of 26. For each survivor we worked out what a test would have to observe
at the ports:

* Bit 23 of ``STAT_DROP_FORMAT``, stuck at 0 on the adder's input. A test
  would have to carry the counter past 2^23 malformed packets. The
  register is read-only and ``STAT_CLEAR`` can only clear it, so firmware
  cannot preload it, and 2^23 packets are about 10.5 ms of link time, far
  beyond the bench's budget. It stays.
* The link domain's reset synchronizer with its scan bypass held on
  (``scan_mode`` stuck at 1 in ``held | (scan_mode & arst_n)``). The
  domain then leaves reset at the moment ``ing_rst_n`` rises instead of two
  ``ing_clk`` edges later. We had judged it masked by the FIFO's
  write-pointer clear, which usually ends later. It is not masked when the
  release comes just after an ``ing_clk`` edge with a ``core_clk`` edge
  close behind it (the two gaps adding to less than about 0.28 ns). The
  clear then ends early, and ``link_ready`` rises at the fourth
  ``ing_clk`` edge instead of the fifth. The interface's *Resets* section
  now gives the release latency of ``link_ready`` in ``ing_clk`` edges, and
  the new bench test ``release`` (in the run ``+test=reset,release
  +seed=7``) releases each reset at 80 phases of the two clocks and checks
  that latency at the ports. With the mutant planted by hand the test
  fails::

    ERROR 31516.236 ns [reset,release] link_ready rose at ing_clk edge 4 after ing_rst_n rose 0.010 ns after an ing_clk edge and 0.097 ns before a core_clk edge, allowed 5 to 6
    BENCH FAIL 6 errors in test reset,release

* The reset value of an offer slot's count (bit 30). The count is always
  written before its slot becomes valid, and the merge reads it only under
  ``offer_valid``, so nothing reaches an output. It stays.
* ``read_one`` stuck at 1. The design does not issue this read: the flop
  is the enable that skips the bucket read for a new entry, whose data
  nothing uses. The mutant adds that read. The registers it loads are not
  used for a new entry, and a read in that phase never meets a write to
  the same bucket, so only the macro's pins change. It stays, and there is
  nothing to remove from the design.
* The BIST clock gate's enable held on. While the BIST is idle its flops
  only reload their idle values, so only power changes. The specification
  now states that the BIST clock is stopped while the BIST is idle, and
  the new own check ``make check-bist-idle`` counts the edges of the BIST
  clock tree in the workload's update window on the final netlist: 0
  against 2,023 edges of ``core_clk``. ``make check-bist-idle-fault`` runs
  the same window with the gate's enable tied high and sees 6,069 edges.
  The mutant check runs the testbench alone, which cannot see inside the
  block, so the mutant still survives there.

============================== ============ ============ ======
Mutants                        Run 09       Run 10       Bar
============================== ============ ============ ======
all modules                    25 of 30     26 of 30     26
control logic                  16 of 20     16 of 20     14
============================== ============ ============ ======

The draw did not move: the same places were drawn in both runs. The four
survivors of the control draw (walk and slot logic of the report, one
unlink read enable and one first-entry flag) were not looked into, since
that bar was met.

Timing
------

The sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), worst path of each group:

===== ====== ===== ========== ========== ============================================== ==============================================
Mode  Corner Check Group      Slack      Start                                          End
===== ====== ===== ========== ========== ============================================== ==============================================
func  SS     setup core_clk   +97.3 ps   ``u_ingress.hold_valid[11]``                   ``u_ingress.hold_blocked[1]``
func  SS     setup ing_clk    +392.5 ps  ``u_reset.u_ing_reset.held``                   ``link_ready``
shift SS     setup scan_clk   +4,358 ps  ``g_slice[0].u_slice.last_mask[54]``           ``scan_out[7]``
func  FF     hold  core_clk   +9.7 ps    ``u_regs.g_answer[2].stored[28]``              ``u_regs.g_answer[0].stored[28]``
func  FF     hold  ing_clk    +10.6 ps   ``u_ingress.u_fifo.g_word[10].word[20]``       ``u_ingress.u_fifo.g_word[2].word[62]``
func  SS     hold  core_clk   +35.6 ps   ``g_slice[2].u_slice.bist_fail[1]``            ``u_mbist.element[2]`` (scan input)
func  SS     hold  ing_clk    +33.5 ps   ``link_data[10]``                              ``u_ingress.capture_data[10]``
shift FF     hold  scan_clk   +9.7 ps    ``u_regs.g_answer[2].stored[28]``              ``u_regs.g_answer[0].stored[28]``
shift SS     hold  scan_clk   +33.4 ps   ``u_ingress.u_fifo.read_gray[1]``              ``g_cross[1].u_read_to_write.meta``
===== ====== ===== ========== ========== ============================================== ==============================================

The FIFO's maximum-delay group (read word to ``u_regs.read_ready``, at most
two ``core_clk`` periods) has +541 ps at SS.

Clock trees
-----------

The project's clock report (``make build/final.report.txt``, SS with the
derates) and the sign-off command's clock figures:

============================================ ================= =================
Figure                                       ``core_clk``      ``ing_clk``
============================================ ================= =================
insertion delay, earliest to latest pin      103.9 to 356.9 ps 157.5 to 366.1 ps
mean arrival at the flops, SS (sign-off)     316.1 ps          331.4 ps
mean arrival at the flops, FF (sign-off)     168.9 ps          172.4 ps
skew at the port registers, SS (sign-off)    19.4 ps           4.2 ps
============================================ ================= =================

The earliest ``core_clk`` pins are the register files' clock pins, which
take an earlier tap on purpose (about 100 ps ahead of their engines' flops
at SS, 55 ps at FF), so their input hold is met by skew. The sign-off
command reports a clock skew of 43.5 ps and a worst slew of 30.4 ps at a
flop's clock pin (TT, limit 60 ps). The project's report reads 58.9 ps as
the worst slew at any register or register-file clock pin over all
corners (``g_slice[3].u_slice.u_entry_table.u_macro/rclk``).

Layout figures
--------------

============================================ ==================================
Figure                                       Run 10
============================================ ==================================
SLVT share                                   2.15% of 48,225 cells
utilization over the L                       51.9% (check-floorplan)
router violations, DRC                       0, 0 (126,130 stock markers not judged)
wire length, vias                            328,178 um, 512,931
IR drop, sign-off command (98.2 mW)          VDD 1.698% (11.9 mV), VSS 1.437% (10.1 mV), limit 2.28%
IR map, 1.25 x virus, 2.0 mW a macro         VDD 1.037%, VSS 1.127%, limit 3%
margin left, sign-off command                0.58 points on VDD, 0.84 on VSS
margin left, IR map                          1.96 points on VDD, 1.87 on VSS
power, sign-off command                      98.2 mW (84.1 mW in the register files)
============================================ ==================================

The command's worst VDD point is a clock buffer of slice 0 at (99.7, 93.7)
um and its worst VSS point the clock tap of slice 1's entry table at
(16.1, 32.4) um, which is also the map's worst VSS point. That tap has no
VSS strap of its own, because the strap script found no clear place.

Crossbar under the inside corner
--------------------------------

``make crossbar-report`` takes the band from (57.78, 43.34) to
(173.34, 57.78) um, the top quarter of the south arm between W/4 and 3W/4,
which every wire between the ingress and slices 2 and 3 must cross. It
traces the 64 crossbar registers to 302 nets and 1,857 slice pins::

  crossbar global M4: 13758/44145 31.2% (7842 um of wire), crossbar 4659, worst edge 6/6 at gcell (124.26, 45.60) um to its east, 9 edges full, overflow 0
  crossbar global M5: 4549/41546 10.9% (2593 um of wire), crossbar 566, worst edge 6/9 at gcell (58.71, 51.87) um to its north, 0 edges full, overflow 0
  crossbar global M6: 7401/25749 28.7% (4219 um of wire), crossbar 3572, worst edge 5/6 at gcell (57.57, 57.00) um to its east, 0 edges full, overflow 0
  crossbar global M7: 2127/27125 7.8% (1212 um of wire), crossbar 72, worst edge 4/6 at gcell (58.14, 43.32) um to its north, 0 edges full, overflow 0
  crossbar timing worst into the slices: setup +274.5 ps, hold +78.4 ps
  crossbar route/half perimeter, 137 nets of 10 um or more: median 1.12, worst 1.38, 0 over 1.5

Global routing uses at most 31.2% of any layer in the band, with no
overflow. Directly under the corner (x = 115.56 um) M4 is at 24.6% and M6
at 28.2%. The local VDD mesh starts at y = 59.00 um, above the band's top
gcell row (58.14 um), so its straps take no track under the corner, where
only the base grid runs. Of the crossbar's nets, 13 cross the mesh on M6
or M7, 40 pass under it on M2 to M5, 24 have pins on both sides but no wire
inside it, and 225 are clear of it. The worst ratio of route to half
perimeter among the 24 is 1.23, against 1.19 for nets clear of the mesh,
so no crossbar net detours around it. The crossbar is short of neither
tracks nor slack, and nothing was changed.

Not run or not judged
---------------------

* The lock check was not applicable in ``make signoff`` itself (see above).
* The sign-off command's DRC ran its deck on 58 of the die's 288 windows.
* The control draw's four survivors were not looked into.
* Timed gate-level runs cover the slow corner only, and the workload and
  BIST tests only.
