Release 3.0
===========

Release 3.0 takes each reset into the bus side through a view on pclk, so
that no register of one reset takes, through logic, a signal that the other
reset clears asynchronously, and gives the supply bus's gap and the clock
trunk's root offset settings of their own. It is a new layout of the top on
the release 2.0 partition (``reset-views-1.rst``). It was built from commit
``c2f5401`` in a clean clone of the project's repository (``REPOSITORY``
below), with ``build/`` inside the clone. The sign-off run's ``--record``
rows were committed as ``4efbc18``, which changes only records and the
interface documents, and the same build was then checked out at
``4efbc18`` for the release bars and at the later commits named below for
the reports, the hand-off, the pictures and the generated tables, which
change no layout input. The commands::

    git clone REPOSITORY release && cd release && git checkout c2f5401  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    git checkout 4efbc18      # adds the rows that --record wrote
    for config in ics_path ics_top; do
        signoff run signoff/$config.toml --release -j 8 --out build/signoff/release-$config
    done
    make reports THREADS=8
    git checkout f27f36a      # hand-off checks that keep a failing comparison
    make handoff THREADS=8
    make readme-picture THREADS=8
    make doc-tables RUN=release-11 RUN_COMMIT=c2f5401 THREADS=8

``make signoff`` took 22 minutes (18:00 to 18:22 UTC on 2026-12-22) and
ended with ``signoff: 0 steps failed``. It built the partition to the bit
of release 2.0 (``make check-partition-base``) and the release 3.0 top.

An earlier clean-clone build at ``a2138f6`` (17:14 to 17:33 UTC) is not the
release: its top caught 25 of 30 mutants over all modules, under the 85%
bar, because the view made the lost reset of the access handshake's
acknowledge synchronizer invisible in function, and its BIST runs on the
netlists did not compile, because the new settings monitor names RTL
registers. ``070d84d`` added the bench's rst_n cuts with test_mode high and
left that monitor out of netlist runs; its layout is the same to the bit.

Checksums
---------

The final files, by ``sha256sum`` in ``build/`` (``release-11/checksums.sha256``;
``release-11/base-layers.sha256`` is what ``make check-base-layers`` reads).
The partition's are those of release 2.0::

    a72b9ece711658c8d59bb818cb2eddcf9ef36eafe61f4e5373e31d977d1c75a2  ics_path/final.gds
    35755f1caad6e594ccf76c4ea61d1cd336970f299eea66a9b73ab58b19329a3e  ics_path/final.def
    5e78018918fa0a17ac9d5fa1eea74953bcbfe6d6951a579d6d69908ce711864c  ics_top/final.gds
    a029a65cc26adc28077fd517bd52638acea87f7838a7167f494b99fe4d10889e  ics_top/final.def
    61f2ea5aa2f15dbb6e7e495be943675ff199f0efde6ca6ea988f6ce6419fec45  ics_top/final.v

The working build of trial 5 (``reset-views-1.rst``) gave the same GDS and
DEF of the top.

Verdicts
--------

========================================  ==============================================================================
Run                                       Result
========================================  ==============================================================================
``make signoff``                          ``signoff: 0 steps failed``
signoff ics_path                          SIGNOFF PASS, 29 passed
signoff ics_top                           SIGNOFF PASS, 30 passed
``--release`` ics_path                    SIGNOFF PASS, 30 passed (150 s)
``--release`` ics_top                     SIGNOFF PASS, 31 passed (471 s)
``make reports``                          ``reports: 0 steps failed``
``make handoff``                          19 views; the manifest records handoff-check FAIL at ics_top, 10.9 ps
                                          against 5 ps, and PASS at ics_path, 0.6 ps
kit antenna deck, strict (top)            PASS, 0 markers judged (working build, same GDS)
kit density deck (top)                    PASS, 0 markers judged, 99 minimum-density markers left to the chip's fill
                                          (working build, same GDS)
``.ci/run`` in a clean clone              passed at ``c2f5401`` (13.0 min) and ``c565363`` (11.4 min), empty HOME
========================================  ==============================================================================

The check lines of the release bars are in ``release-11/release_bars.txt``,
the project's report lines in ``release-11/summary.txt``. The
electromigration check's short report of the top is in
``release-11/em_ics_top.rpt``, with the finger lines of the check's full
report (``build/checks/em/ics_top.rpt``) before its verdict line;
``release-11/em_ics_path.rpt`` holds the finger lines and the verdict of the
partition's full report (``build/checks/em/ics_path.rpt``).

Figures
-------

Sign-off figures of the top from the whole run of this build, and the
project's checks, against release 2.1 (``release-10.rst``):

==================================  =====================  =====================
Figure                              Release 2.1            Release 3.0
==================================  =====================  =====================
setup slack, slow corner            +0.469 ns              +0.553 ns
hold slack, fast corner             +0.089 ns              +0.105 ns
flat timing, setup (slow)           +0.482 ns              +0.553 ns
flat timing, hold (fast)            +0.006 ns              +0.098 ns
clock skew, sign-off                0.331 ns               0.332 ns
clock skew and insertion, check     0.533, 3.643 ns        0.537, 4.003 ns
placed cells (synthesized)          26,385 (17,757)        26,771 (17,829)
wire length                         2,408,745 um           2,510,213 um
power with partitions               132.96 mW              133.07 mW
drop, both levels at 1.25x          1.134%                 0.992%
electromigration, judged            89.6%                  84.0%
electromigration, drop run          127.2%                 131.9%
reset crossings (project check)     600 (release 2.0 top)  0
mutants, all and control            86.7%, 80%             86.7%, 85%
coverage, lines and branches        99.1%, 97.8%           99.1%, 97.8%
scan shift                          11 chains, 13,021      11 chains, 13,028
                                    flops                  flops
==================================  =====================  =====================

The clock insertion rose by 0.36 ns, inside its 4.6 ns limit, since the tree
buffers that the flow now pulls out of the rows beyond the partitions drive
longer wires. The mutant survivors over all modules are top 1, 11, 17 and 18
and in the control logic top 98, 99 and 105, each analysed in
``tb/README.rst``; top 10 is caught by the rst_n cuts with test_mode high.
The gate-level runs of the sign-off pass on the synthesized and routed
netlists, VERSION reading 0x0000_0300 and both reset cut runs passing.

The partition draws 23.07 mW at the workload, of it 3.48 uW leakage, as
its sign-off run's power figures give them (``build/signoff/ics_path/report.json``,
``power_mw`` and ``leakage_power_mw``).

Spares of the top, from the spare check (``release-11/spares_ics_top.rpt``):
68 groups, 952 cells, all unused, two of the flops on pclk; every standard
cell lies within 134.8 um of a group, 3.55% of the placed cells.

Hand-off
--------

The stand-alone SDC of each clock names one register clock pin, the one
nearest the mean arrival at all three corners together. On the release 3.0
tree that pin is 5.1 ps from the mean at the slow corner and 10.9 ps at the
fast, so the comparison with the project's own SDC differs by up to 10.9 ps
on port setup at the fast corner, where the port paths have 2.7 ns of
slack, and by at most 0.5 ps on hold (``release-11/handoff_ics_top_slack.rpt``).
The comparison keeps its 5 ps limit and fails at the top; the manifest and
the integration guide record it. The exceptions count of the shift mode
first failed on 165 data inputs that presetn reaches through the view and
the slave's take with test_mode high; those are scan flops held to their
scan input by scan_en, which the count now accepts, and the count still
fails any other excepted data input.

What was not run
----------------

The kit's own DRC and LVS decks were not run on the 3.0 GDS; the sign-off's
DRC and LVS passed. No chip-level fill was drawn, so the density after fill
was not checked. Metastability is not simulated, so the silicon case in
which a reset view takes one pclk edge more is shown only by the
specification's statement, not by a run. The model keeps PSLVERR for the
one STATUS read of its resets case that release 3.0 ends with its answer
(``model/NOTES.rst``).
