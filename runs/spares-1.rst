Spare cells in both layouts
===========================

Release 2.0 lays both levels out again from the 2.0 RTL, with the spare
stage of ``flow/common/spares.tcl`` after global placement. Each trial below
was built with ``make final-path final-top THREADS=8`` from the commit or
working tree named, in a build folder of its own, and judged at global
route, or at the project's clock check on the routed design where it got
that far. The partition routed clean in every trial; it changed at trial 8,
where its SRAM is clocked later, and in trial 13 alone after that.

Trials
------

==  =========================================  ======  ========  ========  ==============================================
#   What changed                               Groups  Overflow  Setup at  Result
                                                       at the    global
                                                       top       route
==  =========================================  ======  ========  ========  ==============================================
1   Groups legalized where they were packed,   60      0         n/a       Routed, but the rows were sampled by list
    channel ends in the margins                                            order, so no group reached the north port
                                                                           registers over the coefficient SRAM.
2   Rows sampled by height, pclk groups at     70      587       0.631     Overflow at the west channel mouth, where a
    the APB port registers                                                 margin group crowded the port wires.
3   No group at the channels' margin ends      69      288       0.428     Still at the west mouth (183% there), and
                                                                           between the residual SRAMs.
4   Groups fixed while the logic is placed     66      n/a       n/a       Legalization stopped at the tree: a trunk
    again around them (incremental)                                        buffer stood on a fixed group.
5   Groups freed after that placement          69      2         -0.086    Two tracks over at the west mouth.
6   Margin rows within 80 um of each mouth at  71      120       -0.701    Worse: the port cells spread farther along
    50% density                                                            the margin. Dropped.
7   No group within 100 um of a mouth in the   69      0         n/a       Routed, setup 0.564 ns. Groups in the three
    margins                                                                south rows were slid apart by up to 80 um,
                                                                           and the flat skew read 0.882 ns.
8   Groups fixed throughout, spares under a    66      4         0.836     Overflow at the west mouth again; 150 SRAM
    trunk buffer freed; each SRAM padded on                                pads.
    its own; partition SRAM advance 0.25 ns
9   One SRAM group again, top SRAM early       66      2         -1.357    Two tracks over at the west mouth.
    0.2 ns
10  The global router allowed 150 rounds       66      2         -1.357    The router stalled at 6 tracks and ended at
                                                                           2 after 48 rounds.
11  Groups fixed only in the south rows,       69      0         1.012     Routed clean; skew 0.541 ns; spare check
    freed elsewhere after placement                                        passes at both levels. But the top's pins
                                                                           had moved (below).
12  Top pins held at their release 1.0         67      0         n/a       Routed clean; skew 0.533 ns. Repair sized a
    places                                                                 spare flop up, and the check held its group
                                                                           incomplete.
13  Spare flops dont_touch after the tree      67      2         n/a       The partition changed too, its views with
                                                                           it, and the top's route overflowed.
                                                                           Dropped: the check takes either drive.
==  =========================================  ======  ========  ========  ==============================================

The figures come from the stage reports of the flow (``3_place``,
``5_1_grt`` and ``final`` lines of each level's log); the router's own lines
for trials 4 and 10 are in ``tools/log_excerpts.rst``.

The west channel mouth
----------------------

Every west port enters at the mouth of the west channel, and the receive and
output port registers, their port buffers and the repair buffers of the long
nets to the hub fill the 22 um margin rows on both sides of it. Every port
wire that reaches a cell south of the mouth crosses the gcells just below
it on Metal2 or Metal4, where the router found 29 and 24 tracks. Release 1.0
routed there with no track to spare. A spare group takes about 150 um2 of
those rows, and a fixed one pushes the port cells along the margin, so the
groups stay out of the margin rows within 100 um of a mouth (trial 7) and
are free to move with legalization outside the south rows (trial 11). The
mouth's cells still lie within 150 um of the groups beside the keep-out.

A partial blockage of the mouth rows (trial 6) spread the port cells
farther, and more wires crossed the same gcells. More rounds for the router
(trial 10) did not help once the placement left two tracks too few; the
setting stays, since it costs nothing where the route converges.

Clock skew
----------

In trial 7 the flat clock check read 0.882 ns of skew against 0.7:

::

    ics_top         3222      18     2.429     3.567   0.882
    u_path_00       2400       2     2.523     3.248   0.459
    latest  u_solver.u_writeback.coef_addr[1]$_DFFE_PP0P_/CLK
    earliest  u_refcorr.u_rcorr_ram1/u_macro/A_BIST_CLK

The top's SRAMs were clocked 0.35 ns ahead of the registers by plan, and the
routed SRAM leaves spread over 0.29 ns (2.685 to 2.975 ns late), against
0.03 ns in release 1.0; the partition's SRAM stood 0.4 ns ahead of its flops.
Both allowances came out of the 0.7 ns limit. Padding each SRAM of the top
on its own (trial 8) found no difference to correct, since the placement
estimate gives all SRAM leaves the same arrival within 10 ps, and it cost
150 pads, so it was dropped. The allowances are now 0.2 ns at the top and
0.25 ns in the partition, and hold repair buys the rest of the SRAM inputs'
hold with delay cells.

The top's pins
--------------

The pin placer of the top's floorplan follows the netlist, and with the 2.0
netlist it put 233 of the 264 signal pins elsewhere along their edges than
release 1.0 has them, within the same regions and layers. The generated
tables of the integration guide showed it after the second clean-clone
build (``release-9.rst``). ``flow/ics_top/pins.tcl`` now puts every pin back
at its release 1.0 place (trial 12), from ``flow/ics_top/pin_places.tcl``,
which ``flow/ics_top/pin_places.py`` writes from release 1.0's routed DEF.
The partition's pins had not moved.

Result
------

Trial 11, from commit ``8e738f3``, before the pins were held:

=========================================  ==============  ==============
Figure                                     ics_path        ics_top
=========================================  ==============  ==============
spare groups                               21              69
spare cells (3 ties a group)               294             966
placed cells with spares                   14,037          26,761
placed cells without spares                13,743          25,795
spare share of placed cells                2.09%           3.61%
farthest cell from a group                 112.0 um        135.5 um
setup and hold at sign-off's timing        0.985, 0.098    0.593, 0.087
flat clock skew and insertion              0.541 ns        3.520 ns
=========================================  ==============  ==============

Skew and insertion are over both levels, from ``make check-clock
STAGE=final``. The spare counts and distances are from ``make
check-spares-path check-spares-top``; the timing from ``signoff run
--only timing`` at both levels. Trial 12 (commit ``f8d6c5f``, release 2.0)
left the partition as it was and gave the top 67 groups of 938 spare cells,
no cell over 133.4 um from a group, setup 0.476 and hold 0.089 ns at
sign-off's timing, and 0.533 ns of skew at 3.643 ns of insertion; its whole
sign-off is in the release record.
