Release 2.1
===========

Release 2.1 is the first metal-only release on the base layers of release
2.0. It adds the sticky flags OUT_RANGE0 and OUT_RANGE1 (STATUS bits 7 and
8) and reads VERSION as 0x0000_0201, made from spare cells and revision_0 of
the release 2.0 top (``eco-out-range-1.rst``). It was built from commit
``a329f0a`` in a clean clone of the project's repository (``REPOSITORY``
below), with ``build/`` inside the clone. The sign-off run's ``--record``
rows were committed as ``274bc5c``, which changes only records, and the same
build was then checked out at ``3250880`` (records and documents only after
``a329f0a``) for the release bars, the reports, the hand-off, the pictures,
the generated tables and the kit's decks. The commands::

    git clone REPOSITORY release && cd release && git checkout a329f0a  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    git checkout 3250880      # adds the rows that --record wrote, and documents
    for config in ics_path ics_top ics_top_out_range; do
        signoff run signoff/$config.toml --release -j 8 --out build/signoff/release-$config
    done
    make reports THREADS=8 TOP_CONFIG=ics_top_out_range
    make handoff THREADS=8 19 views; handoff-check PASS, 2.0 ps top, 0.6 ps partition_CONFIG=ics_top_out_range
    make readme-picture THREADS=8 TOP_CONFIG=ics_top_out_range
    make check-base-layers THREADS=8
    make doc-tables RUN=release-10 RUN_COMMIT=a329f0a 19 views; handoff-check PASS, 2.0 ps top, 0.6 ps partition_CONFIG=ics_top_out_range THREADS=8
    make check-antenna-strict LEVEL=ics_top TOP_CONFIG=ics_top_out_range THREADS=4
    make check-density LEVEL=ics_top TOP_CONFIG=ics_top_out_range THREADS=4

``make signoff`` took 35 minutes (00:14 to 00:50 UTC on 2026-12-22) and
ended with ``signoff: 0 steps failed``. It built both levels of release 2.0,
whose final GDS and DEF match the release 2.0 record (``make
check-base-layers``, and the ECO's own first stage), then the ECO.

An earlier clean-clone build is not the release: ``87e28bb`` (23:40 to
00:13 UTC) gave SIGNOFF PASS at all three configurations, but its floorplan
and scan shift checks of the ECO top stopped on a missing chain list, since
the ECO stages did not write one. ``a329f0a`` copies the release 2.0 list,
which the change keeps, and the same two checks then passed on that build
before this one was started. Its layout equals this one's to the bit.

Checksums
---------

The final files, by ``sha256sum`` in ``build/`` (``release-10/checksums.sha256``).
The partition's are those of release 2.0, and the release 2.0 top's are
rebuilt to the bit before the ECO starts::

    a72b9ece711658c8d59bb818cb2eddcf9ef36eafe61f4e5373e31d977d1c75a2  ics_path/final.gds
    35755f1caad6e594ccf76c4ea61d1cd336970f299eea66a9b73ab58b19329a3e  ics_path/final.def
    9f2b1dca5006426c570fee1304eca0824f09c70e5a2e2b9aaf18bea85b8fa4e7  ics_top_out_range/final.gds
    417475471e955cbd1db04e41d5ed5d64981904d12a517b083e56fcf6759a37b9  ics_top_out_range/final.def
    410bb08cac3a78d0218e04982fcbd8c41ef4986ed09e2e03d4ae2d83362636c6  ics_top_out_range/final.v

The working build of the trials gave the same GDS and DEF of the ECO top.

Verdicts
--------

========================================  ==============================================================================
Run                                       Result
========================================  ==============================================================================
``make signoff``                          ``signoff: 0 steps failed``
signoff ics_path                          SIGNOFF PASS, 29 passed
signoff ics_top                           SIGNOFF PASS, 30 passed
signoff ics_top_out_range                 SIGNOFF PASS, 31 passed
``--release`` ics_path                    SIGNOFF PASS, 30 passed (163 s)
``--release`` ics_top                     SIGNOFF PASS, 31 passed (462 s)
``--release`` ics_top_out_range           SIGNOFF PASS, 32 passed (514 s)
``make reports`` (ECO top)                ``reports: 0 steps failed``; ECO report against release 2.0
``make handoff`` (ECO top's views)        19 views; handoff-check PASS, 2.0 ps top, 0.6 ps partition
``make check-base-layers``                PASS, the four release 2.0 files
kit antenna deck, strict (ECO top)        PASS, 0 markers judged
kit density deck (ECO top)                PASS, 0 markers judged, 99 minimum-density markers left to the chip's fill
``.ci/run`` in a clean clone              passed at ``87e28bb`` (12.5 min), ``d2e262c`` (13.5) and ``dfcca5a`` (13.6)
========================================  ==============================================================================

The ECO sign-off's gate-level simulation passed 24 of 24: every run of the
patched bench on the synthesized patched RTL and on the ECO's routed
netlist, each from three random starts and from all ones. The VERSION runs
(``+version=bist``, ``+version=resets``) read 0x0000_0201 there, and the
output range runs set both flags (``+out_range=levels``), clear them while an
out-of-range value is held and after a missing strobe
(``+out_range=clear``), and clear them by rst_n alone (``+out_range=resets``).

Release 2.0 against release 2.1
-------------------------------

Sign-off figures of the top from the whole runs of this build
(``build/signoff/ics_top`` and ``ics_top_out_range``), and the project's
checks on each database:

==================================  =====================  =====================
Figure                              Release 2.0 (ics_top)  Release 2.1 (ECO)
==================================  =====================  =====================
setup slack, slow corner            +0.476 ns              +0.469 ns
hold slack, fast corner             +0.089 ns              +0.089 ns
flat timing, setup (slow)           +0.489 ns              +0.482 ns
flat timing, hold (fast)            +0.006 ns              +0.006 ns
clock skew, sign-off                0.331 ns               0.331 ns
clock skew and insertion, check     0.533, 3.643 ns        0.533, 3.643 ns
cells added, removed, resized,      n/a                    0, 0, 0, 0
moved
nets routed again (sign-off)        n/a                    69
wire length                         2,400,120 um           2,408,745 um
power with partitions               132.95 mW              132.96 mW
drop, both levels at 1.25x          1.134%                 1.134%
electromigration, judged            89.6%                  89.6%
electromigration, drop run          127.2%                 127.2%
scan shift                          11 chains, 13,021      11 chains, 13,021
                                    flops                  flops
==================================  =====================  =====================

Spares used and left at the top, from the spare check's ECO form (``make
check-spares-eco``; ``release-10/spares_eco.rpt``):

=========  ========  ====  ====
Cell       Release   Used  Left
           2.0
=========  ========  ====  ====
NAND2      134       6     128
NOR2       134       0     134
INV        134       7     127
MUX2       67        2     65
AOI21      67        4     63
OAI21      67        4     63
BUF4       67        4     63
scan flop  67        2     65
tie-low    201       0     201
=========  ========  ====  ====

The used cells come from groups 005, 017, 018, 019, 025, 027 and 032; 60
of the 67 groups are still whole, and the farthest cell from a whole group
is ``partition_antenna_56`` at (797.0, 958.2) um, 244.5 um from group 026
(recorded, not judged). revision_0's tie-high now drives METAL bit 0. The
self-test, with spare_000_nand2_0 put to use and not listed, fails the unused
and used items as it must.

``doc/images/ics_top_out_range_eco.png`` (``make eco-picture``) draws the
routed change. The 27 new nets lie between x = 788.2 and 1,574.4 um, inside the middle
column, so no ECO wire passes the west channel mouth (y 786 to 820 um, west
of x = 786 um). Of the other nets routed again, four reach the partitions'
pins at x = 785.8 um, between y = 1,013 and 1,277 um, as they did in release
2.0.

The 7 ps of setup is coupling onto a long net beside the new set wires
(``eco-out-range-1.rst``). Every other figure of the top is release 2.0's,
and the partition is unchanged.

What was not run
----------------

The kit's own DRC and LVS decks were not run on the 2.1 GDS; the sign-off's
DRC and LVS passed. No chip-level fill was drawn, so the density after fill
was not checked. The output range runs drive the outputs out of range by a
written coefficient set only; no solve with N_U above 8 was run, and no
out-of-range value can reach the outputs during BIST (``tb/README.rst``).
