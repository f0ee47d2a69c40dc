Partition electromigration of release 2.0
=========================================

The partition's judged electromigration rose from 54.0% in releases 1.0 and
1.1 to 81.2% in release 2.0, on a VDD Metal1 rail at (59.04, 219.24) that
carries 53.0 uA. Both releases have the same synthesized netlist and the same
floorplan DEF, checksum for checksum, and the supply grid and the feed points
did not change between them. This run traces what draws that rail's current
and why it changed.

Inputs and commands
-------------------

Release 2.0 is the partition of run release-9 (final DEF 35755f1c...).
Release 1.0 is the partition of run release-8, which rebuilt it to the bit
(GDS 5229303c...), so nothing was rebuilt for this run. The drop runs'
scripts and currents, the exported DEF and the power table of each were
copied into this run's build folder, the release 1.0 copy under
``build/r10``, and the check was run on each copy:

::

    make check-em LEVEL=ics_path THREADS=3
    make check-em LEVEL=ics_path THREADS=3 EM_RUN=build/r10/signoff/ics_path \
        EM_DIR=build/r10/checks/em/ics_path EM_REPORT=build/r10/checks/em/ics_path.rpt \
        EM_EXCERPT=build/r10/checks/em/ics_path.excerpt

Each took 22 s on three cores, and each report equals its build's own line
for line, at 81.2% and 54.0%. The cells on the rail were listed from the DEF,
the cell LEF and the power table, and the spans of every rail between its
feed stacks were ranked by their worst segment. The short scripts that did
this lie in the build folder and are not part of the project.

The worst rail
--------------

The VDD rail at y 219.24 um is fed by stacks at x 28.8, 62.4 and 96.0 um. The
stack at 28.8 um is the partition's westmost and also feeds the rail's west
end, so the rail's current splits at x 40.6 um and the cells east of that
point are fed from the east. The worst segment, just west of the stack at
62.4 um, carries 53.0 uA. Of that, 25.0 uA comes down the stack at 62.4 um
and 28.0 uA along the rail from the stack at 96.0 um. The report's worst
items fall off westward as the cells take their share:

::

    VDD  Metal1     wire    81.2%    0.44 um    0.0530 mA   0.1505 of 0.1853 mA/um   (59.04, 219.24) to (61.44, 219.24)  in rail
    VDD  Metal1     wire    81.2%    0.44 um    0.0530 mA   0.1505 of 0.1853 mA/um   (54.96, 219.24) to (59.04, 219.24)  in rail
    VDD  Metal1     wire    69.1%    0.44 um    0.0451 mA   0.1280 of 0.1853 mA/um   (51.36, 219.24) to (54.96, 219.24)  in rail
    VDD  Metal1     wire    55.4%    0.44 um    0.0361 mA   0.1026 of 0.1853 mA/um   (46.32, 219.24) to (51.36, 219.24)  in rail

Cells on the rail between the stacks at 28.8 and 62.4 um in release 2.0,
with their workload currents:

======================  ================  ==============  ========  ==========================================
Cell                    Master            x (um)          Current   Role
======================  ================  ==============  ========  ==========================================
clkbuf_2_0_0__00061_    sg13g2_buf_16     34.6 to 46.6    26.3 uA   clock tree, second level behind the
                                                                    correlator's sum clock gate
clkbuf_4_0__f__00061_   sg13g2_buf_8      43.2 to 49.4    15.7 uA   clock tree, driven by the buffer above
clkbuf_leaf_3__00061_   sg13g2_buf_4      49.4 to 53.3    9.0 uA    clock tree leaf, driven by the buffer
                                                                    above
ring[1][33] register    sg13g2_sdfrbpq_1  46.6 to 63.4    7.9 uA    correlator flip-flop
sum_pair[34] register   sg13g2_sdfrbpq_1  24.5 to 41.3    7.9 uA    correlator flip-flop, mostly fed from the
                                                                    west stack
_11280_                 sg13g2_xor2_1     28.8 to 32.6    0.5 uA    logic
rebuffer1152            sg13g2_buf_1      32.6 to 34.6    0.0 uA    repair buffer
======================  ================  ==============  ========  ==========================================

The three clock buffers are one branch of the tree behind
``u_correlator.u_sum_gate``, which clocks 490 flip-flops. The sg13g2_buf_16
drives the sg13g2_buf_8, which drives the leaf, and together they draw
50.9 uA within 19 um of the rail. No spare cell stands on this span. The
nearest group, spare_001, starts at the stack at 62.4 um in the row above,
where its flip-flop draws 5.0 uA and its other cells are tied off. The next
span east reads 54.2% with 35.4 uA, although its own cells draw 7.3 uA,
because it carries current from the stack at 96.0 um to the cluster.

In release 1.0 the same span held correlator flip-flops, a nand2, an xor2
and two repair buffers, 17.4 uA in all, and no clock cell.

Why the tree changed
--------------------

Both releases build the tree with the same settings, 8 sinks a leaf and a
0.25 ns skew limit, and the same clock tree stage. On the placement of
release 1.0 the tree builder made a tree with skew on purpose, planned within
161 ps, of small inverters and buffers. On the placement of release 2.0 no
such tree kept inside the limit with the builder's reserve for routing (the
nearest was 9 ps over), and it built a balanced tree of buffers alone. From
the sign-off netlists and power tables, with the SRAM's early clock buffer
counted:

===============================  ===============================  ===============================
Clock tree                       Release 1.0 (run release-8)      Release 2.0 (run release-9)
===============================  ===============================  ===============================
kind                             skew on purpose                  balanced, buffers only
cells                            962                              401
strongest cells                  4 sg13g2_inv_16, 27              12 sg13g2_buf_16, 123
                                 sg13g2_inv_8                     sg13g2_buf_8
most common cells                373 sg13g2_inv_2, 263            261 sg13g2_buf_4
                                 sg13g2_buf_2, 188 sg13g2_inv_4
current of all tree cells        2.78 mA                          2.82 mA
cells over 10 uA, over 20 uA     46, 4                            75, 11
largest cell current             23.2 uA (sg13g2_inv_8)           49.8 uA (root, sg13g2_buf_16)
latency at the registers         0.84 to 1.00 ns                  0.94 to 1.19 ns
tree behind the sum clock gate   185 inverters                    79 buffers, 4 of them
                                                                  sg13g2_buf_16
===============================  ===============================  ===============================

The tree draws about the same current in both releases, and the partition
23.07 mW against 22.95 mW. In release 2.0 that current is drawn by fewer and
stronger cells, and where the tree stacks several of them on one rail the
rail carries their sum.

The SRAM's clock advance, 0.4 ns in release 1.x and 0.25 ns in release 2.0,
is applied after the tree is built. It only chooses which tree net feeds the
SRAM's early clock buffer beside the SRAM, so it does not reach this rail.

Trials
------

The tree was built again on copies of each release's placed database with
the clock tree stage's settings, by a trial script in the build folder that
stops after the tree, on three threads:

==================================================  ==========================================  ===================
Trial                                               Tree                                        Tree cells
==================================================  ==========================================  ===================
release 1.0 placement                               skew on purpose, planned within 161 ps      961, as built
release 2.0 placement                               balanced, nearest skewed tree 9 ps over     400, as built
release 2.0 placement, 21 spare flip-flops taken    balanced, nearest skewed tree 43 ps over    382, 22 of them
off the clock                                                                                   sg13g2_buf_16
release 2.0 placement, skew limit 0.30 ns           balanced, the skewed trees gained nothing   394, 21 of them
                                                    in the builder's trial repair               sg13g2_buf_16
==================================================  ==========================================  ===================

Neither the spare flip-flops as clock sinks nor a limit a few picoseconds
too tight decides the kind of tree. It follows the placement of the logic,
which release 2.0 spreads again around the fixed spare groups. The spare
groups and that second placement are the only change up to the tree.

The check's solve of VDD was also run on the copy of release 2.0's inputs
with the power of the three buffers set to zero, and judged by the same
rules:

=======================================  ==================  ==================  ==================
Figure                                   Release 1.0         Release 2.0         Release 2.0, three
                                                                                 buffers at zero
=======================================  ==================  ==================  ==================
segment west of the stack at x 62.4 um   16.5 uA, 25.3%      53.0 uA, 81.2%      18.0 uA, 27.6%
worst segment from 62.4 to 96.0 um       9.4 uA, 14.5%       35.4 uA, 54.2%      14.0 uA, 21.4%
partition's worst item                   54.0%, VDD rail at  81.2%, VDD rail at  53.3%, VSS rail at
                                         (260.16, 438.48)    (59.04, 219.24)     (717.60, 102.06)
=======================================  ==================  ==================  ==================

Without the cluster the partition reads 53.3%, its release 1.x level, so the
whole rise is this one cluster.

Outcome
-------

The check passes with 18.8% of the allowed density to spare, and nothing in
the design or the flow was changed. The partition's flow has neither of the
top's bounds on its tree, buffers of at most eight times drive and the
largest tree buffers kept off each other's rails, because its release 1.x
tree needed none. Its tree is now of the kind that those bounds were set for,
and the root sg13g2_buf_16 reads 129.1% with its whole current in one finger
(fingers are listed, not judged). If the margin must hold through later
placements, those two bounds are the change to try, judged again for
insertion delay, skew and timing.

Not checked
-----------

The tree trials stop after the tree, with no repair, routing or sign-off.
The solve with the three buffers at zero takes their current out of the
layout to show their share, and is not a layout. VSS was not traced, because
its worst rail reads 53.3% against 53.0% in release 1.0. The top was not
looked at. The scripts that listed the cells, ranked the spans and built the
trial trees are not in the repository.
