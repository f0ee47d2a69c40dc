Partition strap pitch and the top's TopMetal1 route
===================================================

With its TopMetal1 straps at 67.2 um a rail the partition fails the
electromigration check at 106.9% of the allowed density, and at 33.6 um it
passed at 77.0% (``em-1.rst``). The top rebuilt around the denser partition,
with its own grid unchanged, then stopped after detailed routing with 497
router markers, 297 of them shorts and 113 spacing faults on TopMetal1
between signal nets in the middle column. This run finds the cause, fixes it
in the flow and takes the 33.6 um pitch.

Every build was made in one build folder with ``make THREADS=4 final-path
final-top``, or ``route-top`` where a trial stopped there. The crossed trials
E1 and E2 were built in folders of their own (``BUILD=build/e1``,
``build/e2``), with the abstract or the three timing views swapped in by hand
after ``make views-path``. Scratch trials ran a copy of one stage on a saved
database. The top was
judged by the router's markers and ``signoff run signoff/ics_top.toml -j 4
--only routing,slack``, the partition by ``--only power,ir`` and ``make
check-em LEVEL=ics_path``, and also by ``--only routing,slack``.

Cause
-----

Trial D, repeated at ``d5e0637`` with only the pitch changed, gave the same
497 markers. All 410 TopMetal1 markers lie over the five SRAMs of the middle
column (y from 150 to 300, 450 to 650, 900 to 1050, 1150 to 1300 and near
1450 um), and a picture of them shows short jogs in the gaps between the
9 um middle-column straps. An SRAM's abstract covers Metal1 to Metal3 and
half of Metal4 with obstructions, and the global route put no wire on Metal2
or Metal4 across a residual SRAM, so TopMetal1 carries every vertical wire
there. Each 33.6 um gap between the straps leaves six TopMetal1 tracks. Between 120 and 130 signal wires cross each
residual SRAM on TopMetal1 in the routed tops, about as many as the tracks
there. The router names windows with more nets than tracks.

The partition's abstract is not the cause. Its TopMetal1 pins go from 11 to
22 a rail, and at either pitch the abstract obstructs every layer from
Metal1 to TopMetal1 over the whole partition. Two crossed builds separated
the abstract from the timing views:

===========  ===================  ===================  =================
Trial        Abstract             Timing views         Router markers
===========  ===================  ===================  =================
E1           33.6 um              67.2 um              0
E2           67.2 um              33.6 um              497, as in D
===========  ===================  ===================  =================

Synthesis of the top reads the partition's slow timing view, so a new
partition gives a new top netlist (17,757 cells against 17,770) and a new
placement. That is all that changed between a clean top and a failing one.

The top's global route was already beyond what detailed routing can follow
in the committed flow. In every top built with it, at either pitch, the
global route stalled in its first rounds and then laid the upper layers
between their tracks, and the stage still read no overflow::

    global route: overflow 0

After detailed routing 18.6% of the committed top's wire lay off the tracks,
and 20.1% of trial D's. The committed top cleared its 556 first-pass
TopMetal1 shorts, and trial D did not clear its 479. The router's own lines
are in ``tools/log_excerpts.rst``, section Top global route off its tracks.

Fix
---

The global route now goes through a hook that keeps every layer on its
tracks, at both levels and in the incremental routes of the global-route and
ECO stages. The overflow that the stage reads is then the one that detailed
routing meets. On trial D's placement it read 0, and detailed routing ended
with no violation and 0.1% of the wire off the tracks.

The top built that way (trial F1) routed clean but missed setup at sign-off::

    FAIL  slack        44 of 45 items passed, 96 s
            fail setup/func/slow_1p08V_125C: -0.4606 ns (at least 0),
            u_solver.u_resid_ram1/rdata[9]$_DFF_PN0_/Q to u_solver.resid_write_data1[20]$_DFF_PP0_/D

The last net of that path joins two cells 200 um apart across
``u_resid_ram0``, and was routed 683 um on Metal5 and 163 um on TopMetal1,
because the TopMetal1 tracks above the SRAM were taken. The path lost 1.1 ns
between the global and the detailed route. The ECO locked every standing
cell before its repair, and the setup repair then made no change. It now
locks the unchanged cells only while the new and resized ones are
legalized, which is what the lock was meant to do. On the same routed top
the ECO then resized 172 cells and ended at +0.467 ns, with no markers.

Trials
------

Setup is sign-off's where a sign-off run is named, else the flow's own
figure at the slow corner: after detailed routing for R (F1 read -0.628 ns
there), after the ECO for Q and L.

=====  ===============================================  ========  =======  ===================
Trial  Change                                           Overflow  Markers  Setup
=====  ===============================================  ========  =======  ===================
D      committed flow, 33.6 um partition                0         497      not timed
E1     33.6 um abstract, 67.2 um timing views           0         0        not timed
E2     67.2 um abstract, 33.6 um timing views           0         497      not timed
K      D's placement, global route on the tracks        0         0        not timed
A      K with TopMetal1 cut by 5 to 40% at global       4 to 6    stopped  not timed
       route
T      seven TopMetal1 tracks in each 33.6 um strap     0         227      not timed
       period, in step with the straps
F1     K through the whole flow                         0         0        -0.461 ns, sign-off
R      F1, the late paths' nets routed first in         0         0        -0.730 ns, 10 ends
       detailed routing
Q      F1, the router's own routed repair in place of   0         0        +0.216 ns
       the ECO
L      F1, ECO locking only the unchanged cells         0         0        +0.467 ns
final  ``ae32481``, both levels to GDS                  0         0        +0.734 ns, sign-off
=====  ===============================================  ========  =======  ===================

A cut of TopMetal1 capacity left vertical overflow at the SRAMs' pin edges,
where the stage would have stopped. In T the global route counted more
TopMetal1 capacity, but detailed routing left 146 TopMetal1 shorts. R pushed other paths late. Q closed timing too, but
replaces the whole ECO with a command that OpenROAD lacks, so L was taken.
K, A, T, R, Q and L ran in scratch folders on databases of D and F1.

Results
-------

The final build holds the files of ``ae32481``: the partition was built from
its floorplan on at the new pitch, and the top from synthesis on. The
partition's feed points were regenerated from that top: 154 on VDD and 176
on VSS.

======================================  ===============  ===============  ===============
Figure                                  67.2 um          33.6 um,         33.6 um,
                                        (committed)      trial D          ``ae32481``
======================================  ===============  ===============  ===============
partition worst electromigration item   106.9%           77.0% (em-1)     77.0%
partition worst Metal1 rail             84.4%            72.3% (em-1)     72.3%
partition drop, VDD and VSS             0.13%, 0.14%     0.08%, 0.07%     0.076%, 0.073%
partition setup and hold, sign-off      +1.163, +0.094   not run          +0.964, +0.096
                                        ns                                ns
top overflow read at global route       0                0                0
top wire off the tracks                 18.6%            20.1%            0.1%
top TopMetal1 shorts after first pass   556              479              473
top router markers                      0                497              0
top setup and hold, sign-off            +0.588, +0.094   not run          +0.734, +0.097
                                        ns                                ns
======================================  ===============  ===============  ===============

The 67.2 um column takes the electromigration figures from ``release-1.rst``,
the drop from run em-1-feed, the slack from ``release-3.rst``,
and the routing figures from a build of ``d5e0637``. The final check
reads::

    em: PASS, worst 77.0% of the allowed density (VSS Metal1 link)

and sign-off at the top::

    PASS  routing      6 of 6 items passed, 121 s
    PASS  slack        45 of 45 items passed, 147 s

Whole sign-off
--------------

``make THREADS=4 signoff`` was then run on the same build. It rebuilt
nothing. Every timing, layout and deck check of both levels passed, drc, lvs
and antenna included, and so did the project's flat timing, clock, scan
shift, four-state and floorplan checks:

===========================  ==========================  ==========================
Figure                       Partition                   Top
===========================  ==========================  ==========================
setup, hold (sign-off)       +0.964, +0.096 ns           +0.734, +0.097 ns
flat timing, setup and hold  n/a                         +0.733 ns, +0.056 ns (fast)
clock insertion and skew     n/a                         2.428 ns, 0.615 ns
static drop, VDD and VSS     0.076%, 0.073%              0.635%, 0.688%
power at the workload        21.08 mW                    122.2 mW
electromigration check       PASS, 77.0%                 FAIL, 31 items, 182.6%
verdict                      FAIL on record              FAIL on levels and record
===========================  ==========================  ==========================

Both verdicts fail only on the record, which still holds the setup slack of
the 67.2 um layouts (1.163 ns for the partition and 0.588 ns for the top),
and on levels, which follows the partition's verdict. The mutant bar stays
open at both levels. The record was not rewritten, since it is written from a
release run in a clean clone.

The top's own electromigration check, on its grid of then, is worse than at
``3cb55a8`` (19 items, 144.5%). All 31 items lie on Metal1 in the top's lowest full-width rows
(y 7 to 12 um), between x 1485 and 1670 um, at input buffers and
``u_refcorr`` window registers placed under the middle column's east end and
u_path_11. Those
rows are fed only where they meet the middle column, as trial A of
``em-1.rst`` found. The top's grid and placement were not changed here.

Not checked
-----------

No clean-clone build was made. Only one netlist of each level was routed
with the fix, so how often the top needs many rounds of detailed routing was
not measured: its global route still puts 136% of what detailed routing can
fill on the tightest area, and 3.0% of the die above 100%. The partition's
setup fell from +1.163 to +0.964 ns at the denser pitch, and its cause was
not looked into. No check was added, so none had to be shown failing.

The top's grid was reworked afterwards (``em-3.rst``), and release 1.0 passes
the check at both levels (``release-4.rst``).
