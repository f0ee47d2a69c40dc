Sign-off with the partition's own testbench
===========================================

Commit ``a5a2d44`` adds the partition testbench (Testbenches, section Partition
testbench) and the partition timing that it checks (the
implementation plan, section Partition ports). The RTL, the constraints and
the layout flow are those of release 1.0. The commit was built in a clean
clone, with ``build/`` inside the clone::

    git clone REPOSITORY release && cd release && git checkout a5a2d44  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    make reports THREADS=8
    make handoff THREADS=8

``make signoff`` took 33 minutes and ended with ``signoff: 1 steps failed``,
the top's electromigration check. The layout of both levels came out as in
release 1.0 (the same cell counts, slacks and clock figures), and only the
power, drop and electromigration figures moved, with the partition's power.

Sign-off
--------

::

    PASS  bench        12 of 12 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  gatesim      18 of 18 items passed, 269 s
    PASS  mutants      2 of 2 items passed, 329 s
    SIGNOFF PASS ics_path: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 675 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's testbench catches 27 of its 30 mutants over all modules
(90%, bar 85%) and 19 of 20 in control logic (95%, bar 70%), with 100% of
lines and branches. The top's testbench catches 26 of 30 and 16 of 20, as
before.

==============================  ============  ============
Figure                          ics_path      ics_top
==============================  ============  ============
setup slack, slow corner        +0.964 ns     +0.175 ns
hold slack, fast corner         +0.096 ns     +0.093 ns
clock latency (sign-off)        0.945 ns      3.417 ns
clock slew at registers, typ    49 ps         59 ps
static drop, worst rail         0.084%        0.814%
power at the workload           22.95 mW      132.34 mW
placed cells                    14,345        26,822
synthesized cells               11,847        17,757
die area                        561,421 um2   3,869,239 um2
DRC markers, LVS                0, clean      0, clean
line and branch coverage        100%, 100%    99.1%, 97.8%
mutants, all and control        90%, 95%      86.7%, 80%
==============================  ============  ============

The partition's power is now that of the workload run of its own testbench
(16 blocks at D = 20 with adaptation on and a broadcast in every block),
22.95 mW against the 21.08 mW of its share of the top's workload before. The
top counts each partition with that figure.

The project's checks
--------------------

From the same ``make signoff`` and from ``make reports``
(``build/reports/summary.txt``)::

    flat timing: worst setup slack 0.174 ns          (slow corner)
    flat timing: worst hold slack 0.093 ns           (fast corner)
    clock: 12669 sinks, 26 of them macro pins; insertion 3.735 ns (limit 4.6)
    clock: skew 0.665 ns (limit 0.7), earliest 2.777 ns at u_path_11/u_delay_ram/u_macro/A_CLK
    clock trunk: PASS, 24 nets and 5938 um of wire at double width and spacing
    scan shift: PASS, 11 chains of 12868 flops in all, at 25 MHz
    xprop: PASS, no control output unknown after reset in the RTL or the netlist
    PASS utilization at floorplan: 52.0%
    em: PASS, worst 78.0% of the allowed density (VSS Metal1 link)      (ics_path)
    em: FAIL, 1 items of VSS over, worst 100.6% of the allowed density (VSS Metal1 link)      (ics_top)
    ir: PASS, worst rail 1.118% of the supply at 1.25 times the workload against 2%
    bench: PASS, bist, bist_fault on the netlists

The top's worst items are those of release 1.0, each about 1% higher::

    VSS  Metal1  link  100.6%  0.23 um  0.0350 mA  (1497.53, 881.24) in u_refcorr.g_word\[15\]$_DFF_PP0_ (sg13g2_sdfrbpq_1)
    VDD  Metal1  link  100.0%  0.26 um  0.0385 mA  (1187.33, 884.52) in fanout7181 (sg13g2_buf_1)
    VDD  Metal1  link   99.3%  0.26 um  0.0383 mA  (1194.98, 884.52) in clock_pad10435 (sg13g2_buf_16)

The trials against them are in ``em-4.rst``. None met both the limit and
setup, so the layout was kept and the item stands in ``signoff/pending``.

``make reports`` stops on the same item (``reports: FAILED em``) after
writing every report. They are copied into ``runs/release-5/`` unchanged but
for the command line at the head of the scan report, which names the
simulator.

Hand-off
--------

``make handoff`` wrote both levels' views and ``build/handoff/MANIFEST``, and
timed each level from the hand-off files in a plain timing session, with the
stand-alone SDC and with the project's own::

    PASS: ics_top, largest difference 2.2 ps (at most 5 ps)
    PASS: ics_path, largest difference 1.0 ps (at most 5 ps)

The merged GDS of the top has the checksum of release 1.0, so the layout is
the same to the bit::

    2e42f9e2c420437e95eeb3af4b3b3d133552167d25688aac2348214c667ae82c    56886058  ics_top.gds

Release bars
------------

On the same build, ``signoff run signoff/ics_path.toml --release`` and then
the same for ics_top::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS ics_path: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ics_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars of the sign-off command at this commit.
The project's own electromigration check is not among them, and fails at the
top as above.

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``a5a2d44``, with an empty HOME, ended with
``ci: all checks passed`` in 8 minutes, beside a layout run of eight threads.

Not checked
-----------

The stricter antenna deck and metal density were not run. The top's
electromigration item is open.
