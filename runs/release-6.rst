Sign-off with the kit deck checks
=================================

Commit ``3ac8d0e`` adds the kit's density deck and a stricter antenna
reading as checks of the merged GDS (Design checks, section Kit decks). Its
layout flow, constraints and RTL are those of ``a5a2d44`` (``release-5.rst``)
and of release 1.0. The commit was built in a clean clone, with ``build/``
inside the clone::

    git clone REPOSITORY release && cd release && git checkout 3ac8d0e  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    make reports THREADS=8
    make handoff THREADS=8
    make check-antenna-strict LEVEL=ics_top THREADS=8      # and LEVEL=ics_path
    make check-density LEVEL=ics_top THREADS=8             # and LEVEL=ics_path, again at 745ff18
    signoff run signoff/ics_path.toml --release -j 8 --out build/signoff/rel-path
    signoff run signoff/ics_top.toml --release -j 8 --out build/signoff/rel-top

``make signoff`` took 31 minutes and ended with ``signoff: 1 steps failed``,
the top's electromigration check. The merged GDS of the top has the checksum
of release 1.0 and of ``release-5.rst``, so the layout is the same to the
bit::

    2e42f9e2c420437e95eeb3af4b3b3d133552167d25688aac2348214c667ae82c  ics_top.gds

Sign-off
--------

::

    PASS  bench        12 of 12 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  gatesim      18 of 18 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 289 s
    SIGNOFF PASS ics_path: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 726 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure of the sign-off equals that of ``release-5.rst``: setup
+0.964 ns and +0.175 ns, hold +0.096 ns and +0.093 ns, 22.95 mW a partition
and 132.34 mW in all. ``--record`` wrote ``runs/signoff.csv`` unchanged.

The project's checks
--------------------

From the same ``make signoff``, ``make reports``
(``build/reports/summary.txt``) and the deck checks::

    flat timing: worst setup slack 0.174 ns          (slow corner)
    flat timing: worst hold slack 0.093 ns           (fast corner)
    clock: 12669 sinks, 26 of them macro pins; insertion 3.735 ns (limit 4.6)
    clock: skew 0.665 ns (limit 0.7), earliest 2.777 ns at u_path_11/u_delay_ram/u_macro/A_CLK
    clock trunk: PASS, 24 nets and 5938 um of wire at double width and spacing
    scan shift: PASS, 11 chains of 12868 flops in all, at 25 MHz
    em: PASS, worst 78.0% of the allowed density (VSS Metal1 link)      (ics_path)
    em: FAIL, 1 items of VSS over, worst 100.6% of the allowed density (VSS Metal1 link)      (ics_top)
    ir: PASS, worst rail 1.118% of the supply at 1.25 times the workload against 2%
    bench: PASS, bist, bist_fault on the netlists
    kit deck: PASS, antenna-strict on ics_top, 0 markers judged
    kit deck: PASS, antenna-strict on ics_path, 0 markers judged
    kit deck: PASS, density on ics_top, 0 markers judged, 99 minimum-density markers left to the chip's fill
    kit deck: PASS, density on ics_path, 0 markers judged, 8 minimum-density markers left to the chip's fill

The deck checks took 13, 4, 9 and 1 minutes, and repeat ``decks-1.rst`` on
the same layout. The density reports list five sample windows of each rule,
and the first run listed them in the deck's thread order; commit ``745ff18``
lists the lowest five instead, and both density checks were run again with
it, with the same verdicts.

``make reports`` stops on the top's electromigration item (``reports: FAILED
em``) after writing every report. The reports and the deck reports are
copied into ``release-6/``, unchanged but for the command line at the head of
the scan report, which names the simulator.

The top's electromigration item is that of ``release-5.rst``, and stays in
``signoff/pending`` (row em-top) with the trials of ``em-4.rst``.

Hand-off
--------

``make handoff`` timed each level from the hand-off files in a plain timing
session, with the stand-alone SDC and with the project's own::

    PASS: ics_top, largest difference 2.2 ps (at most 5 ps)
    PASS: ics_path, largest difference 1.0 ps (at most 5 ps)

Release bars
------------

On the same build, ``signoff run signoff/ics_path.toml --release`` (4
minutes) and then the same for ics_top (10 minutes)::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS ics_path: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ics_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars of the sign-off command at this commit.
The project's own electromigration check is not among them, and fails at the
top as above.

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``7758309``, which differs from ``3ac8d0e``
only in records and documents, with an empty HOME, ended with ``ci: all
checks passed`` in 7 minutes 38 seconds, beside the layout run of eight
threads.
