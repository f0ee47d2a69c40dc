Sign-off with the rails solved again
====================================

Commit ``a77fdb3`` changes the project's electromigration check: it solves
each supply net again on the drop run's own inputs, with each cell's supply
pin cut to its rail, and judges those currents (``em-5.rst``; Power and
electromigration, section Each supply pin as its rail). Its layout flow,
constraints and RTL are those of ``a5a2d44`` and of release 1.0. The commit
was built in a clean clone, with ``build/`` inside the clone::

    git clone REPOSITORY release && cd release && git checkout a77fdb3  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    make reports THREADS=8
    signoff run signoff/ics_path.toml --release -j 8 --out build/signoff/rel-path
    signoff run signoff/ics_top.toml --release -j 8 --out build/signoff/rel-top

``make signoff`` took 33 minutes and ended with ``signoff: 0 steps failed``:
both levels reached SIGNOFF PASS and every check of the project passed on
the final databases. The merged GDS of the top has the checksum of release
1.0, so the layout is the same to the bit::

    2e42f9e2c420437e95eeb3af4b3b3d133552167d25688aac2348214c667ae82c  ics_top.gds

Sign-off
--------

::

    PASS  bench        12 of 12 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  gatesim      18 of 18 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 315 s
    SIGNOFF PASS ics_path: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  bench        16 of 16 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 755 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure of the sign-off equals that of ``release-6.rst``: setup
+0.964 ns and +0.175 ns at the slow corner, 22.95 mW a partition and
132.34 mW in all. ``--record`` wrote ``runs/signoff.csv`` unchanged.

The project's checks
--------------------

From the same ``make signoff`` and ``make reports``
(``build/reports/summary.txt``)::

    flat timing: worst setup slack 0.174 ns          (slow corner)
    flat timing: worst hold slack 0.093 ns           (fast corner)
    clock: 12669 sinks, 26 of them macro pins; insertion 3.735 ns (limit 4.6)
    clock: skew 0.665 ns (limit 0.7), earliest 2.777 ns at u_path_11/u_delay_ram/u_macro/A_CLK
    clock trunk: PASS, 24 nets and 5938 um of wire at double width and spacing
    scan shift: PASS, 11 chains of 12868 flops in all, at 25 MHz
    xprop: PASS, no control output unknown after reset in the RTL or the netlist
    check: ics_top 18 of 18 items pass                                   (floorplan)
    em: PASS, worst 54.0% of the allowed density (VDD Metal1 wire)      (ics_path)
    em: PASS, worst 92.2% of the allowed density (VSS Metal1 wire)      (ics_top)
    ir: PASS, worst rail 1.118% of the supply at 1.25 times the workload against 2%
    bench: PASS, bist, bist_fault on the netlists
    reports: 0 steps failed

The electromigration check's solves with the kit's abstracts gave the
drop runs' current files to the byte at both levels. On the drop runs' own
currents, recorded and not judged, the levels read as in ``release-6.rst``::

    em: RECORDED, worst 78.0% of the allowed density (VSS Metal1 link) (recorded only)
    em: RECORDED, 1 items of VSS over, worst 100.6% of the allowed density (VSS Metal1 link) (recorded only)

That reading of the top stays in ``signoff/pending`` (row em-top) as a tool
item. The fingers of supply pins are listed, not judged; with its whole
current in one finger, the top's clock trunk buffer ``clock_trunk10414``
(sg13g2_buf_16, 12 fingers) reads 116.1%, and 9.7% split evenly.

The reports are copied into ``release-7/``, the scan report without the
command line at its head, which names the simulator. The electromigration
reports on the drop runs' own currents are ``em_LEVEL_drop.rpt`` there.

Release bars
------------

On the same build, ``signoff run signoff/ics_path.toml --release`` and then
the same for ics_top:

::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS ics_path: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ics_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass the release bars of the sign-off command at this commit.

Hand-off and documents
----------------------

``make handoff`` was first started with ``THREADS=4``. The thread count is
an input of every layout stage, so make began to build both levels again,
and that call was stopped during the top's detailed route. It was called
again with ``THREADS=4`` and finished the build and the hand-off. Both
levels came out as before: ``checks/signoff_current.py`` found all 22 and
53 inputs of the two sign-off runs and of the two release runs unchanged,
and the merged GDS kept its checksum. The release run of the partition
started while the partition was being built again; its inputs, checked
after it, were those of the sign-off run. The hand-off timed each level from
the hand-off files in a plain timing session::

    PASS: ics_top, largest difference 2.2 ps (at most 5 ps)
    PASS: ics_path, largest difference 1.0 ps (at most 5 ps)

``make doc-tables RUN=release-7 RUN_COMMIT=a77fdb3`` then wrote the
generated sections of the constraints and integration documents from this
build; only their run names and the electromigration lines changed.

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``88d625d``, which adds this record and the
documents to ``a77fdb3``, with an empty HOME, ended with ``ci: all checks
passed`` in 6 minutes 48 seconds.

Not run
-------

The kit deck checks were not run on this build; their input, the merged
GDS, is that of ``release-6.rst`` and ``decks-1.rst`` to the bit.
