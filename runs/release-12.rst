Release 3.0.1
=============

Release 3.0.1 is release 3.0 with the two rails of the top's TopMetal2
supply bus 6 um apart, not 4 um (``bus_spacing`` in
``flow/ics_top/settings.tcl``). Both rails are 16 um wide and run side by
side across the die; at 4 um each of the six VDD bus segments between the
VSS taps broke the kit's rule TM2.bR, which asks 5 um beside a line wider
than 5 um over a run of more than 50 um. The VDD rail moves 2 um and the VSS
rail 4 um away from the north edge, with their TopVia2 landings, and the
taps are as much longer. Every cell, fill included, every signal wire and
the netlist are release 3.0's: outside its special nets, the top's DEF
differs from release 3.0's only in the taps' pin shapes and in the
TopMetal2 line of the clock tree's non-default rule, a layer that no signal
uses. The partition is release 2.0's to the bit.

It was built from commit ``58657c3`` in a clean clone of the project's
repository (``REPOSITORY`` below), with ``build/`` inside the clone. The
same build was then checked out at ``6ffbac9``, which adds the wide-line
space check and changes no layout input, for the release bars, the check,
the reports, the hand-off and the pictures. ``make reports`` ran every stage
of both levels again there, since each stage records the command that built
it, and wrote the same GDS, DEF and netlist to the bit. The commands::

    git clone REPOSITORY release && cd release && git checkout 58657c3  # REPOSITORY: the project's repository
    make signoff THREADS=8 SIGNOFF_JOBS="-j 8 --record"
    git checkout 6ffbac9
    make check-wide-space check-wide-space-selftest
    for config in ics_path ics_top; do
        signoff run signoff/$config.toml --release -j 8 --out build/signoff/release-$config
    done
    make reports THREADS=8
    make handoff THREADS=8
    make readme-picture THREADS=8

``make signoff`` took 17 minutes (14:05 to 14:22 UTC on 2026-12-24) and
ended with ``signoff: 0 steps failed``; ``--record`` wrote no row. The
release bars took 172 s (ics_path) and 419 s (ics_top), and the reports,
hand-off and pictures 5 minutes. ``make readme-picture`` wrote both pictures
identical to the byte to release 3.0's, since they hide the supply grid.

Checksums
---------

The final files, by ``sha256sum`` in ``build/`` (``release-12/checksums.sha256``;
``release-12/base-layers.sha256`` is what ``make check-base-layers`` reads).
The partition's are those of release 2.0, and the top's netlist is release
3.0's::

    a72b9ece711658c8d59bb818cb2eddcf9ef36eafe61f4e5373e31d977d1c75a2  ics_path/final.gds
    35755f1caad6e594ccf76c4ea61d1cd336970f299eea66a9b73ab58b19329a3e  ics_path/final.def
    548071588a62994d40a9954335fa4a31a82ebd004b66d44ae477d7f4dc0db60c  ics_top/final.gds
    405e0dd5500d900e7a48cdf5cc6b23de1f7fe56d5114206dfa13553851cadc6b  ics_top/final.def
    61f2ea5aa2f15dbb6e7e495be943675ff199f0efde6ca6ea988f6ce6419fec45  ics_top/final.v

A working build of the same settings gave the same GDS and DEF of the top.

Verdicts
--------

========================================  ==============================================================================
Run                                       Result
========================================  ==============================================================================
``make signoff``                          ``signoff: 0 steps failed``
signoff ics_path                          SIGNOFF PASS, 29 passed
signoff ics_top                           SIGNOFF PASS, 30 passed
``--release`` ics_path                    SIGNOFF PASS, 30 passed (172 s)
``--release`` ics_top                     SIGNOFF PASS, 31 passed (419 s)
``make check-wide-space``                 PASS, 0 markers (``release-12/wide_space_ics_top.rpt``); 6 markers on the
                                          release 3.0 top (``release-12/wide_space_release_3_0.rpt``)
``make check-wide-space-selftest``        PASS: the two-line case fails with 1 marker, the case 6 um apart passes
``make reports``                          ``reports: 0 steps failed``
``make handoff``                          19 views; the manifest records handoff-check FAIL at ics_top, 10.9 ps
                                          against 5 ps, and PASS at ics_path, 0.6 ps
sign-off DRC of the top with the          FAIL, 3,072 markers of metal1_pin_Offgrid from the kit's main rules, on
partitions checked inside                 release 3.0 and 3.0.1 alike (``release-12/drc_partitions_inside.txt``), all
(``--only drc``, no partition run)        in the kit's SRAM of the partitions
========================================  ==============================================================================

The check lines of the release bars are in ``release-12/release_bars.txt``,
the project's report lines in ``release-12/summary.txt``, the static drop
in ``release-12/ir_drop.rpt``, the electromigration check's short reports of
the top in ``release-12/em_ics_top.rpt`` (judged) and
``release-12/em_ics_top_drop.rpt`` (on the drop run's own currents), and
the hand-off manifest in ``release-12/MANIFEST``.

Figures
-------

The sign-off's figures of both levels are release 3.0's (``release-11.rst``)
to the last digit: setup +0.553 ns and hold +0.105 ns at the top, +0.985 ns
and +0.098 ns in the partition, 26,771 placed cells at the top, 133.07 mW
with the partitions, mutants 86.7% over all modules and 85% in the control
logic, coverage 99.1% of lines and 97.8% of branches. So are the project's
flat timing (+0.553 ns, +0.098 ns), clock check (skew 0.537 ns, insertion
4.003 ns), spare check, scan shift, BIST on the netlists and reset crossing
check. What the bus moves:

==================================  =====================  =====================
Figure                              Release 3.0            Release 3.0.1
==================================  =====================  =====================
wide-line space (TM2.bR)            6 markers, 4.0 um      0 markers
drop, both levels at 1.25x          0.992%                 0.993%
drop, top alone (VDD, VSS)          0.58%, 0.70%           0.582%, 0.696%
electromigration, judged            84.0%                  84.0%
electromigration, drop run          131.9%                 131.8%
TopMetal1, judged                   49.0%, 4.36 mA         57.6%, 5.12 mA
TopVia2, judged                     24.0%                  22.9%
TopMetal2, judged                   39.8%                  40.4%
==================================  =====================  =====================

The TopMetal1 figure is the same member at both releases, a link of
u_path_10's VDD pin below the bus's TopVia2 at x = 2,040.96 um.

The kit's rule TM2.bR
---------------------

The sign-off's DRC run on release 3.0 passed. Run again on the release 3.0
top (the build of ``65ceb49``, whose GDS is release 3.0's to the bit) with
``--only drc``, which runs the kit's main and extra rules as every sign-off
run but the release bars does, its main deck logged rule TM2.bR and wrote
no marker for it, and so did the kit's deck run alone on that GDS with its
TopMetal2 table, its recommended rules on and the flat mode, and on two
lines 16 um wide, 4 um apart over 300 um. ``checks/wide_space.py`` measures the rule from the
kit's values. On release 3.0 it gives six markers, each 4.000 um apart, at
y = 1,547.12 um, the middle of the gap between the rails, one for each VDD
segment (336.37 um, four of 431.82 um and 95.45 um of run); on release
3.0.1 none.

The kit's rules in the sign-off's DRC
-------------------------------------

The sign-off's DRC runs the kit's main and extra rules at both levels in
``make signoff``: its deck item reads "ran 862 KLayout rules" at ics_path
(227 s) and ics_top (552 s), with no marker. The release bars leave the
extra rules out ("ran 590 KLayout rules"). At the top each partition is a
black box, "ics_path (passed in build/signoff/ics_path/report.json)", and
is not checked inside.

The partitions checked inside
-----------------------------

The two ``--only drc`` runs of the top above (2,508 s on release 3.0 and
2,122 s on release 3.0.1) were made in builds whose ``build/signoff`` held
no run of the partition, so the top's DRC checked inside the partitions
(``release-12/drc_partitions_inside.txt``). ``[decks] extra_rules = true``
was written into the configuration for them; it is the sign-off's default,
so they ran the same 862 rules as ``make signoff``. Both failed on one
rule, metal1_pin_Offgrid (rule 3.1 of the kit's off-grid table), with
3,072 markers, all in ``back.lyrdb``, the main deck's back-end part; its
front-end and well parts and the six extra parts wrote none. All 3,072 lie
inside the four RM_IHPSG13_1P_256x48_c2_bm_bist instances of the
partitions, 768 in each. The kit's GDS of that SRAM holds 513 Metal1 pin
shapes with corners off the 5 nm grid, 321 of them of zero area, in its
bit-line drivers (384), its word-line drivers (128) and one clock buffer,
as read from the kit's file. They are the kit's shapes and stay as
delivered. The SRAMs of the top are black boxes in those runs and were not
checked inside.

This record first gave the extra rules as the markers' cause and said that
the project's configuration leaves them out. Neither is so: the deck items of
the sign-off runs of ``make signoff`` above and the marker files of the two
``--only drc`` runs, read again, show that the extra rules run in every
sign-off run but the release bars, and that the markers come from the main
deck whenever the partitions are checked inside.

What was not run
----------------

CI was not run on ``58657c3`` itself. ``.ci/run`` passed in a clean clone
of ``09c2b23``, which holds this record and the generated tables, in
10.5 minutes (14:49 to 15:00 UTC) with an empty HOME, the wide-line space
check's self-test included. The kit's DRC deck was run alone only
with its TopMetal2 table, and its LVS deck not at all. The kit's rules for
wide Metal1 to Metal5 lines (M1.e, M1.f, Mn.e, Mn.f) are written in its deck
as TM2.bR is; whether the deck finds their cases was not tried. No
chip-level fill was drawn. Electromigration of the fingers, the hand-off SDC
comparison and the other items that release 3.0 left open stand as in
``release-11.rst``.
