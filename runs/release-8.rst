Release 1.1
===========

Release 1.1 adds the receive clip flags, STATUS bits 5 and 6, as an ECO on
the routed release 1.0 top (``eco-rx-clip-1.rst``). It was built from commit
``89b9df0`` in a clean clone of the project's repository (``REPOSITORY``
below), with ``build/`` inside the clone. The sign-off run wrote the ECO's
figures into ``runs/signoff.csv``; they were committed as ``59a0e53``,
which changes only documents and records, and the same build was then
checked out at that commit for the release bars, the hand-off manifest and
the generated tables. The commands, the last four run beside the release
bars::

    git clone REPOSITORY release && cd release && git checkout 89b9df0  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    make handoff HANDOFF_CONFIG=ics_top_rx_clip THREADS=8
    make reports TOP_CONFIG=ics_top_rx_clip THREADS=8
    git checkout 59a0e53      # adds the rows that --record wrote
    for config in ics_top_rx_clip ics_top ics_path; do
        signoff run signoff/$config.toml --release -j 8 --out build/signoff/release-$config
    done
    rm build/handoff/MANIFEST && make handoff HANDOFF_CONFIG=ics_top_rx_clip THREADS=8
    make doc-tables RUN=release-8 RUN_COMMIT=89b9df0 HANDOFF_CONFIG=ics_top_rx_clip THREADS=8
    make check-density LEVEL=ics_top TOP_CONFIG=ics_top_rx_clip THREADS=2
    make check-antenna-strict LEVEL=ics_top TOP_CONFIG=ics_top_rx_clip THREADS=2

``make signoff`` took 52 minutes (15:01 to 15:53 UTC on 2026-12-21) and
ended with ``signoff: 0 steps failed``. It built both levels from the RTL,
then the ECO on the top's routed database, and ran the whole sign-off of ics_path, ics_top and
ics_top_rx_clip and the project's checks on both top databases. Both levels
of release 1.0 came out to the bit (merged top GDS 2e42f9e2...), and the
ECO's merged GDS is 55fe04b8... The partition's own merged GDS is
5229303c..., its first recorded checksum; its layout is the one inside the
top's unchanged GDS. The commits after ``89b9df0`` change only documents,
records and generated tables.

An earlier ``make signoff`` of ``89b9df0`` in a clean clone (62 minutes)
gave the same verdicts, figures and checksums; the machine was restarted
during its release runs, which did not finish, and nothing of it is used
here.

Sign-off
--------

::

    SIGNOFF PASS ics_path: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ics_top_rx_clip: 31 passed; not applicable: rebuilt, faults, record
    signoff: 0 steps failed

ics_top_rx_clip, from ``build/signoff/ics_top_rx_clip/report.json``::

    frozen  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
            (clock_tree: frozen.except allows 2 changes, the two new flops)
            cells_added 79, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 340
    goals   cells_moved 0 (at most 0), cells_added 79 (at most 80),
            setup_slack_ns 0.17381 (at least 0.15), hold_slack_ns 0.092606 (at least 0.068)
    figures synth_cells=17795 cell_area_um2=4.3451e+05 wire_length_um=2.5775e+06
            power_mw=132.6 setup_slack_ns=0.17381 hold_slack_ns=0.092606
            timed_endpoints=21910 excepted_endpoints=7293

``--record`` wrote the rows of ics_top_rx_clip into ``runs/signoff.csv``,
which is committed after this run, and left those of the other two
unchanged.

The ECO
-------

``make reports`` wrote the ECO's comparison with release 1.0
(``release-8/eco.rpt``, timed flat from both sign-off runs)::

    ECO against release 1.0, from the sign-off runs and the clock check
      figure                              release 1.0          ECO
      worst setup slack (ns)                    0.175        0.174
      worst hold slack (ns)                     0.093        0.093
      clock insertion (ns)                      3.735        3.733
      clock skew (ns)                           0.665        0.663
      placed cells                              26822        26901

The ECO added 46 gates and 2 flops from the netlist difference and 31
buffers on the long new nets. The flops are on the clock leaves of the
receive port registers (``clknet_leaf_170`` and ``clknet_leaf_187``, now 7
and 8 sinks) and at the end of the chain at scan_out[8], now 1,569 flops. The
router took 3 passes to route the touched nets with every other net held,
releasing 169 held nets that were in the way, and 340 nets were routed again
in all, the new ones included. No release 1.0 cell moved, changed or went.

The project's checks
--------------------

On the ECO's database, from the same ``make signoff`` (flat timing, clock,
floorplan, four-state) and ``make reports`` (``build/reports-rx-clip/summary.txt``)::

    flat timing: worst setup slack 0.172 ns (slow corner), worst hold slack 0.093 ns (fast corner): PASS
    clock: PASS, insertion 3.733 ns, skew 0.663 ns over both levels (earliest 2.777 ns at u_path_11's SRAM)
    clock trunk: PASS, 24 nets and 5938 um of wire at double width and spacing
    scan shift: PASS, 11 chains of 12870 flops in all, at 25 MHz (chain at scan_out[8]: 1569 flops)
    xprop: PASS, no control output unknown after reset in the RTL or the netlist
    check: ics_top 18 of 18 items pass (floorplan, 3362 top flops on chains)
    em: PASS, worst 54.0% of the allowed density (VDD Metal1 wire)
    em: PASS, worst 92.2% of the allowed density (VSS Metal1 wire)
    ir: PASS, worst rail 1.119% of the supply at 1.25 times the workload against 2%
    bench: PASS, bist, bist_fault on the netlists

The wire length in the sign-off figures of this run grew by 33.9 mm
against release 1.0 (2.5775e6 against 2.5437e6 um): the new nets run from
the receive port registers at the west edge to the status register's cells
in the middle column, and the release 1.0 nets that the router took again
went round the held wiring.

The drop run's own currents read as before, recorded and not judged::

    em: RECORDED, 1 items of VSS over, worst 100.7% of the allowed density (VSS Metal1 link) (recorded only)

That reading stays in ``signoff/pending`` (row em-top) as a tool item, at
100.6% on release 1.0's database and 100.7% on the ECO's, on the same link,
as it read with the same sign-off command (1.6d) before.
The reports are copied into ``release-8/``.

The kit's density and stricter antenna decks ran on the ECO's merged GDS
in the same clone (``release-8/density_ics_top.rpt``,
``release-8/antenna_strict_ics_top.rpt``)::

    kit deck: PASS, density on ics_top, 0 markers judged, 99 minimum-density markers left to the chip's fill
    kit deck: PASS, antenna-strict on ics_top, 0 markers judged

Release bars
------------

::

    SIGNOFF PASS ics_top_rx_clip: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ics_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ics_path: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs took 595, 595 and 252 seconds.

All three configurations pass the release bars of the sign-off command.
A first release run of ics_top_rx_clip, started at ``89b9df0``, ended with
SIGNOFF FAIL on its record item alone (``runs/signoff.csv has no row for
ics_top_rx_clip``): the uncommitted rows of ``--record`` had been taken out
of the clone's working copy before that run read them. The runs above are
from ``59a0e53``, which commits those rows.

Hand-off
--------

``make handoff HANDOFF_CONFIG=ics_top_rx_clip`` wrote the top's views from
the ECO's database and the partition's from its own, with the manifest, and
timed each level from the hand-off files alone::

    PASS: ics_top, largest difference 2.5 ps (at most 5 ps)
    PASS: ics_path, largest difference 1.0 ps (at most 5 ps)
    handoff: 19 views in build/handoff

The first ``make handoff``, at ``89b9df0`` with the rows of ``--record``
not yet committed, wrote a manifest that named its sources as uncommitted
changes on ``89b9df0``. The manifest was written again at ``59a0e53``
(``make handoff`` rebuilt nothing else, since no input of a view had
changed); its views have the same checksums. It is copied as
``release-8/MANIFEST``: the top's GDS is the ECO's (55fe04b8...).

``make doc-tables RUN=release-8 RUN_COMMIT=89b9df0
HANDOFF_CONFIG=ics_top_rx_clip THREADS=8`` then wrote the generated sections of the
constraints and integration documents from this build.

Continuous integration
----------------------

``.ci/run`` in a clean clone of ``97e5946``, which adds records and
documents to ``89b9df0``, with an empty HOME, ended with ``ci: all checks
passed`` in 10 minutes 53 seconds, beside this build's ``make signoff``.
It passed again in a clean clone of ``f2ca4df``, which adds this record, in
9 minutes 30 seconds with nothing else running.

Not run
-------

The kit's own DRC and LVS decks were not run on the ECO's GDS; the sign-off
command's DRC and LVS passed on it. The kit's density and stricter antenna
decks were not run on the partition in this build; they ran on a build of
release 1.0 whose merged top GDS, which holds the partition, has the same
checksum as this build's (``decks-1.rst``). No new layout picture was drawn: the README's is
release 1.0's merged GDS, on which the ECO's 79 cells would not show at
that scale.
