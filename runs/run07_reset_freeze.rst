Run 07: reset sequence, RTL freeze and the third whole sign-off
===============================================================

A second reading of the plan raised six cases (R20 to R25 in the design
review). Directed tests and checks for each were added first and run on
the RTL of commit ``e8aecd9``. Four passed, since the design already
handled them. The reset runs failed on the two reset cases, and a new run
with spaced register reads found a fault that was not among the six::

  ERROR 201.450 ns [reset] link_ready went to 0 0.165 ns after a rising edge of its 1.250 ns clock, as core_rst_n changed
  ERROR: hpt_async_fifo.sv:115: hpt_async_fifo: read_rst_n changed between read_clk edges
  ERROR: hpt_async_fifo.sv:117: hpt_async_fifo: write_rst_n changed between write_clk edges
  ERROR 164.893 ns [spaced_reads] link_ready is 0 outside reset with 4 reads outstanding

The first line is R24. ``core_rst_n`` cleared the link domain's reset
synchronizer at once, which forced ``link_ready`` low between two
``ing_clk`` edges. The next two are R25. Both FIFO sides were reset by
synchronizers that assert asynchronously, and their flops take the reset
through their data pins. The last line comes from the answer queue, which
kept a place free for a read in the decode stage even when there was none.
So a fourth answer fitted only when its read followed the third back to
back.

Fixes
-----

``hpt_reset_ctrl`` now sequences the resets (commit ``c4efdd7``). A core
reset is synchronized into ``ing_clk``, where it drops the ready flop. The
core's own reset asserts only when that closing has crossed back. The
FIFO's read side is reset by a ``core_clk`` flop, and the write pointer is
cleared in ``ing_clk`` after that reset has crossed over. The minimum reset
length went from 10 to 20 ns (derived in the specification, *Clocks and
resets*). The answer queue counts the read that the ingress pops in the
same cycle. The bench now holds ``link_ready`` and ``rpt_tvalid`` to their
clock edges, and the FIFO asserts the same of its two resets.

The sign-off bench allows twelve runs, so runs now name several tests in
turn. It may not reach inside the block either, which is why the FIFO's
reset checks became assertions in the FIFO. The first layout of the new RTL
failed ``electrical`` on ``scan_out[1]``, which the last flop of its chain
drove directly. Every output now gets a buffer of its own (commit
``1817a27``).

RTL freeze
----------

The RTL is frozen at commit ``c4efdd7`` (commit ``debf2a2`` added only
assertions). The outline comes from the synthesized netlist, with every
flop counted at the area of the scan flop that replaces it:

* cells and macros A = 10,383 um2;
* W = sqrt(8 A / (3 x 0.52)) = 230.78 um, rounded up to the 1.08 um step
  that keeps W/2 on the site grid and W/4 on the row grid: W = 231.12 um;
* H = W/2 = 115.56 um, and the L covers 3/8 W^2 = 20,031 um2, which puts
  the starting utilization at 51.8%.

Die (um): (0, 0), (231.12, 0), (231.12, 57.78), (115.56, 57.78),
(115.56, 115.56), (0, 115.56). The core is the same L inset by 0.54 um (two
rows): (0.54, 0.54), (230.58, 0.54), (230.58, 57.24), (115.02, 57.24),
(115.02, 115.02), (0.54, 115.02). ``flow/config.mk`` holds both (commit
``0aa6ecc``). A later RTL change needs a reason from a report, a review or
a failing test. Coverage runs in CI from this point on.

Sign-off
--------

``make signoff`` ran on commit ``1817a27`` with the frozen outline already
in ``flow/config.mk`` (committed as ``0aa6ecc``). The command took 37
minutes with ``-j 6``. Every check passed except two::

  OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
  FAIL  record       fail excepted_endpoints: 423, recorded as 3745 (within 0.02)
                     fail setup_slack_ns: 0.097295, recorded as 0.072332 (within 0.0222)
  SIGNOFF FAIL hpt_top (not signed off): 27 passed; failed: record; open: mutants

The record check compares with the figures of run 06, and the reset
sequence moved two of them on purpose. The reset-done flag and its
exceptions are gone, and setup slack grew. Those figures were renewed with
``--only slack,exceptions --record``. One survivor, a BIST that writes and
expects only ones, now fails the new ``bist_fault`` run (commit
``c3ff68a``). The other five are listed in ``signoff/pending``.

================================ =========== ==============================
Figure                           Run 06      Run 07
================================ =========== ==============================
setup slack, SS, func            +72.3 ps    +97.3 ps
hold slack, FF                   +10.0 ps    +9.7 ps
static IR drop (worst rail)      1.71 %      1.70 %
power at the workload window     98.1 mW     98.2 mW (84.1 mW in macros)
clock-pin slew                   26.2 ps     30.4 ps
clock skew, port skew            n/a         43 ps, 19 ps
router and DRC violations        0, 0        0, 0
wire length                      322,005 um  328,178 um
synthesized cells                43,810      43,757
placed cells                     47,999      48,225
coverage, lines and branches     n/a         99.2%, 98.4%
================================ =========== ==============================

The project's own checks on the final netlist passed: the floorplan check,
reset from X, scan shift through all eight chains (775 to 1,316 flops),
the BIST clean and with a planted stuck bit, SLVT at 2.15% of 48,225
cells, and the IR map at 1.25 times the composed virus (window 38.1 mW,
virus 40.0 mW, r = 0.952, worst 1.04% on VDD and 1.13% on VSS, no tile
over 2.7%). Global route left 21 gcell edges over the platform's derated
capacity, none short of tracks, and detailed routing had no violation. The
slack and power figures rest on the register file's typical-only Liberty
and are estimates.

Not run or not judged here: a scan capture test, gate-level runs with
delays, and a top-level read of the hand-off views.

Run 08
------

The whole sign-off ran again with ``--record`` on commit ``0aa6ecc``, the
same layout with the planted-cell BIST run in the bench, in 33 minutes.
Twenty-seven checks passed, and the new figures went into
``runs/signoff.csv``. The mutant check could not run::

  ERROR mutants      error run: Yosys cannot read the RTL: .../mutants/boxes.v:12: ERROR: syntax error, unexpected TOK_ID
  SIGNOFF FAIL hpt_top (not signed off): 27 passed; failed: mutants

The check turns the macro model into a black box that keeps its
parameters, and the model's new list of macro names (a ``localparam
string`` array) is beyond the Verilog-2005 reader that it uses. The names
now come from a ``case`` in the model's initial block. After that change
``--only mutants`` gave 25 of 30 (83.3%, bar 85%), one more than before,
since the planted-cell run catches the BIST that wrote only ones. The five
survivors stand in ``signoff/pending``::

  OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Run 09
------

``make signoff`` on commit ``825d445`` (the same layout again, the mended
macro model and the renewed record) ran the whole command and the
project's own checks. The command took 37 minutes with ``-j 6``::

  OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
  PASS  record       20 of 20 items passed
  SIGNOFF OPEN hpt_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: SIGNOFF OPEN and every own check passed

The own checks gave the figures of run 07 again (reset from X, scan shift
through eight chains, the BIST clean and with a planted stuck bit, SLVT
2.15%, IR map 1.04% on VDD and 1.13% on VSS with r = 0.952 and no hot
spot). ``make views-check``, added after this run, passed on the same
layout (155 pins routed, no marker), and ``make views-check-fault`` showed
it refusing the abstract written with the default merging.
