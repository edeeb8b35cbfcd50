.. ===========================================================================
.. r17_signoff.rst : base revision rebuilt with the decode counter fix
.. ===========================================================================

=====================================================
R17 Base Revision with the Decode Counter Fix, Signed
=====================================================

1. Run
======

R17 is the base revision rebuilt from an empty build folder with the decode
counter fix in the bit parser (commit ``bf6aab3``: a long offset of 0 leaves
the parser as a match with the error set, so a bad EOP beat after it is
counted in ``CNT_DECODE`` as well as ``CNT_FRAMING``, interface
specification, section 6.4). Every stage from synthesis to the GDS ran as
``make gds`` at the committed flow, from a worktree whose ``rtl/``,
``flow/`` and ``constraints/`` equal those of commit ``051c1ae`` file for
file. The flow is R16's; only the RTL changed.

The views, the own checks and the whole sign-off then ran as one ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of commit ``50b7c76``
whose build folder was R17's. Make gave each tracked file the date that
the build folder had recorded for its content (``scripts/content_dates.py``),
so no stage up to the GDS was redone: every input of those stages had the
content they were built from. The same command went on to the stateless
revision (``runs/r17s_stateless_eco.rst``), whose route did not close. A
second ``make signoff SIGNOFF_ARGS=--record``, from a clean clone of commit
``a19465d`` (same base inputs, a changed stateless route), ran the base's
own checks and sign-off again with the same figures (SIGNOFF PASS, 13.8
minutes) and wrote the base's rows of ``runs/signoff.csv`` that are
committed. ``signoff run signoff/lzs_decomp.toml --release``, from a clone
of commit ``da3a34a`` beside the specification's locked limits, then ended
SIGNOFF PASS with 29 checks passed, the lock and record checks among them.

=================== ========= ========= ===============================
Stage               Threads   Minutes   Result
=================== ========= ========= ===============================
synthesis           8         2         58,369 cells
floorplan, place    8         21        frozen outline, scan stitched
tree and repair     8         10        setup +14.8 ps, hold +6.2 ps
global route        8         39        0 overflow, setup +17.4 ps,
                                        hold -19.2 ps (2 SRAM inputs)
detailed route      12        146       0 violations, 27.3 GB peak
                                        (116 minutes in the router's
                                        own last line)
ECO stage           14        77        before: setup -4.5 ps, hold
                                        +0.7 ps, 35 slew; after: setup
                                        -9.1 ps, hold +7.1 ps, 0 slew,
                                        23 cells changed, 0 route
                                        violations (reroute 72 minutes,
                                        30.0 GB peak)
threshold swaps     8         4         22 cells to SLVT: setup
                                        +11.1 ps, hold +7.1 ps
final stage, GDS    8         0.5       GDS streamed
views               2         8         every completeness check passes
own checks          2         8         scan shift, reset simulation,
                                        metrics, regions: pass
sign-off            (tool)    13        SIGNOFF PASS
=================== ========= ========= ===============================

From the start of synthesis to the GDS took 5.0 hours, and the views, own
checks and sign-off 29 minutes more. Minutes up to the GDS are from the
databases' dates, the later ones from ``make signoff``'s step times. The
ECO and threshold-swap figures are the stages' own, on their own
extraction.

2. Sign-off
===========

``make signoff``'s base step ran ``signoff run signoff/lzs_decomp.toml
--record``, which ended SIGNOFF PASS in 13.2 minutes and wrote the base's
rows of ``runs/signoff.csv``:

::

  PASS  slack        42 of 42 items passed, 210 s
  SIGNOFF PASS lzs_decomp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood apart from the specification's locked limits, so the lock
check had nothing to compare there (not applicable). The release run, from a
clone beside them, compared them and passed:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS lzs_decomp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slack by mode and corner is given in the following table (ps).

====== ======== ======== ======== ======== ======== ========
Mode   Setup SS Hold SS  Setup TT Hold TT  Setup FF Hold FF
====== ======== ======== ======== ======== ======== ========
func   +11.1    +24.8    +172.7   +15.2    +253.4   +7.1
shift  +112.6   +24.8    +206.4   +15.2    +254.4   +7.1
====== ======== ======== ======== ======== ======== ========

3. Clock and regions
====================

``make metrics`` on the final database with the views' parasitics reads
these register latencies of ``clk`` (ps), within both limits at every
corner:

::

  corner    mean      min      max     skew
  SS       271.7    248.5    290.6     42.1
  TT       212.6    199.2    224.5     25.3
  FF       181.3    167.9    191.5     23.6

The clock tree's worst slew, 80.5 ps at an SRAM clock pin at TT, is over
the 60 ps bar that the clock check prints for information (R16: 82.8 ps).
``make regions`` reads 66.0% in the north-west gap, the worst region, and
every region within 70%.

4. Results
==========

The following table compares R17 with R16, both signed off on their final
databases.

=============================== ================= =================
Figure                          R16               R17
=============================== ================= =================
RTL                             before the fix    with the fix
setup SS, func                  +13.1 ps          +11.1 ps
hold FF / TT                    +7.4 / +15.4 ps   +7.1 / +15.2 ps
clock insertion SS              288.3 ps          290.6 ps
register skew SS / TT / FF      41.8 / 26.8 /     42.1 / 25.3 /
                                23.0 ps           23.6 ps
port skew                       23.9 ps           23.2 ps
worst region density            65.8%             66.0%
synthesized cells               58,725            58,369
placed cells (sign-off)         62,668            62,432
cell area                       9,725.4 um2       9,706.9 um2
wire length                     729,449 um        734,380 um
SLVT share                      5.97%             5.91%
power, workload at TT           64.4 mW           64.3 mW
IR drop, worst rail             1.36%             1.36%
bench, workload                 3.22 tokens per   3.22 tokens per
                                cycle             cycle
coverage lines / branches       100% / 99.83%     100% / 99.83%
mutants                         29 of 30, 20 of   29 of 30, 20 of
                                20                20
sign-off verdict                PASS              PASS
=============================== ================= =================

5. Not checked
==============

The stages up to the GDS did not run inside the one ``make signoff``
command: they ran before it, from the same file contents, and the command
found them up to date. A run from an empty build folder to both signed-off
revisions was not made as one command; summed from R17's and R17s's stage
times, R17s's local reroute included, it takes about 9.5 hours. Synthesis through the tree stage of R16 was
rebuilt once from a clean checkout and matched cell for cell; R17's were
not compared with a second build.
