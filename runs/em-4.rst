Top supply current with the partition's own workload
====================================================

Since the partition has its own testbench, its power comes from that bench's
workload run: 22.95 mW a partition, against 21.08 mW from the partition's
share of the top's workload before. The whole sign-off of commit ``a5a2d44``
(``release-5.rst``) left the layout of both levels as in release 1.0, and the
top's electromigration check then failed on one item::

    em: FAIL, 1 items of VSS over, worst 100.6% of the allowed density (VSS Metal1 link)
      VSS  Metal1  link  100.6%  0.23 um  0.0350 mA  (1497.53, 881.24) in u_refcorr.g_word\[15\]$_DFF_PP0_
      VDD  Metal1  link  100.0%  0.26 um  0.0385 mA  (1187.33, 884.52) in fanout7181 (sg13g2_buf_1)

Both are the items of release 1.0 (99.3% and 99.9% there), a row of
correlator flip-flops and the rail beside the partitions' latency pads. The
south partitions draw their current from the north taps through the middle
column's TopMetal1 straps, and the top's Metal1 rails carry some of it
between neighbouring straps of one net. More partition current raised both
items by about 1%.

Trials
------

Each trial is a copy of the clean clone of ``a5a2d44`` with one change to the
top, built with ``make final-top THREADS=8`` and judged with ``signoff run
signoff/ics_top.toml --only levels,power,ir`` and ``make check-em
LEVEL=ics_top`` on that run, with the partition's run of ``release-5.rst``
(22.95 mW). Setup is the flow's figure at its final stage, which read
+0.164 ns for the base where sign-off read +0.175 ns.

=====  ===========================================================  =====  =======  ====================
Trial  Change to the top                                            Items  Worst    Setup at final
=====  ===========================================================  =====  =======  ====================
base   ``a5a2d44``                                                  1      100.6%   +0.164 ns
A      middle-column straps at 26.88 um a rail, not 33.6 um         not    not      stopped at global
                                                                    run    run      route, -0.484 ns
B      middle-column straps at 30.24 um a rail                      not    not      stopped at global
                                                                    run    run      route, overflow
C      TopMetal2 crossings of 22 um, not 20 um, at 67.2 um          0      100.0%   -0.107 ns
D      C, and nets over 300 um buffered at placement                3      104.3%   +0.514 ns
E      C, and nets over 500 um buffered at placement                1      112.4%   +0.520 ns
F      E, and each tree sg13g2_buf_8 centred on a strap             3      128.6%   +0.539 ns
G      F with crossings of 20 um                                    3      130.6%   +0.441 ns
H      E with crossings of 15 um at 50.4 um                         1      112.2%   +0.659 ns
I      E with crossings of 12 um at 40.32 um                        1      112.7%   +0.521 ns
J      E, and each tree sg13g2_buf_8 centred on a VSS strap         1      120.4%   +0.506 ns
K      J with crossings of 20 um                                    1      119.1%   +0.531 ns
L      E with crossings of 20 um and four cuts a level in each      2      112.5%   +0.500 ns
       stack from a rail to TopMetal1, not two
M      L with six cuts a level                                      0      81.3%    +0.515 ns
N      L with five cuts a level                                     2      107.8%   +0.460 ns
=====  ===========================================================  =====  =======  ====================

Denser middle-column straps (A and B) take TopMetal1 tracks and stack cuts
from the signals. Global routing then left 70 setup misses of up to 0.484 ns
(A) and 65 overflowing cells with a miss of 1.588 ns (B), and the flow
stopped both there.

Wider crossings (C) leave placement and global routing alone and lower the
sag between straps, which brought the worst item to the limit (100.0%). The
detailed route came out slightly different, and its worst path, from an SRAM
capture flop of the residual memory to the solver, lost 0.55 ns against the
global route, as in the base. The two ECO rounds recovered it in the base but
not in C (-0.107 ns).

That flop drives about 500 um of wire. Buffering long nets at placement (D,
E) kept the same path within 0.1 ns of its global-route slack and left the
top with +0.52 ns of setup at final. The placement changed with it, and with
it the place of the worst item. In E a single link at (1344.29, 759.78)
carries 41.7 uA, and every other item is at 81.4% or less.

Denser crossings (H, I) left that item where it was (112.2% and 112.7%), so
it does not come from sag between straps. It sits in the VSS finger of a
sg13g2_buf_1 between two scan flip-flops on the same rail, and a tree
sg13g2_buf_8 stands in the row above. The solver joins the nodes of each
cell's pin through the cell's terminal, so a 16.8 um flip-flop bridges its
length of rail, and the rail's current leaves one bridge and enters the next
through the narrow finger between them. Centring the tree buffers on a strap
of either net (F, G) made it worse. Centring them on a VSS strap (J, K)
cleared that place, and the funnel then formed at a chain of correlator
flip-flops at (1571.81, 805.14), 119.1% in K with the next item at 93.0%.

The voltages of that run showed the cause. Three VSS rails 7.56 um apart
on one strap stood at 4.91, 5.16 and 3.78 mV beside its stack, so most of
the difference lay in the stacks themselves. Sign-off's drop run gives
Via1 to Via4 20 ohm a cut and TopVia1 4 ohm, so a stack of two cuts a level
has about 42 ohm, four times the 10 ohm of rail between two stacks of one
net. Each rail then shares its current with stacks farther along, and the
current that runs along the rail crosses the pin fingers of its cells. More
cuts a level lower that ratio. With four and five cuts (L, N) single items
of 107.8% to 112.5% were left, and with six (M) every item was at 81.3% or
less.

The stacks take Metal2 and Metal4 tracks. The first global route of L, M
and N ended 110, 164 and 2 tracks over capacity, in cells at most two
tracks over, near the SRAM pins and the ends of the middle column. The flow
stopped there, and for these trials it was let go on. Detailed routing
cleared every one, with no rule marker, no antenna violation and no wiring
fault. A router setting of 200 congestion iterations in place of 50 left M
at 146.

Trial M in full
---------------

Trial M went into the flow at commit ``daf53c1`` and was built and signed
off in a clean clone (``make signoff THREADS=8``, 28 minutes). Its top came
out as in the trial, and both levels passed the sign-off command::

    SIGNOFF PASS ics_path: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ics_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    em: PASS, worst 81.3% of the allowed density (VDD Metal1 link)      (ics_top)
    clock trunk: FAIL, 2 faults on 17 trunk nets, see build/checks/final/clock_trunk.rpt

The top's setup slack was +0.499 ns, its hold slack +0.101 ns and its drop
0.66%. One check of the project failed: the first global route, over
capacity near the south SRAMs, gave up the rule of six clock nets to relieve
it, the trunk net ``clock_trunk_net10044`` among them::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_net10044
    clock_trunk_net10044  clock_trunk  Metal5     783.0  117.46  ...  FAIL, 36.08 um at default width
    clock_trunk_net10044  clock_trunk  TopMetal1  132.7   83.58  ...  FAIL, 44.94 um at default width

The change was taken back (commit ``8f33807``), so the repository builds the
layout of ``a5a2d44`` again.

One more trial (T) routed the trunk nets that gave up their rule again in an
incremental global route, right after the first. The Metal5 part then kept
its rule, but 83.58 um of TopMetal1 on the same net came out at default width
(``clock trunk: FAIL, 1 faults on 17 trunk nets``). Trial T2 added to T a
layer range of Metal4 to Metal5 for the clock nets above the leaves. Its top
finished with +0.503 ns of setup, but 7.98 um of the same trunk net on Metal4
were still at default width, so neither was taken.

Stacks narrowed on the trunk's path (trials P to P7)
----------------------------------------------------

Trial M lost the trunk's rule where its first global route was over
capacity: in the strips beside the lowest SRAM (``u_solver.u_resid_ram1``,
x 784 to 886 and 1447 to 1620 um, y 223 to 288 um), where the trunk climbs
from the south margin to its buffer above that SRAM, and at the channel mouth
in the west margin. Trials P to P7 keep M's six cuts a level and narrow the
stacks back to two cuts (Metal1 to Metal5) inside chosen areas, by replacing
each wide via array after the grid is built. Each trial is a copy of the
clean clone of ``daf53c1`` (trial M), built with ``make final-top
THREADS=8``; P4 and P5 were judged with ``signoff run signoff/ics_top.toml
--only levels,power,ir`` and ``make check-em LEVEL=ics_top`` on that run, and
with the project's clock trunk check on the final DEF.

=====  ===========================================================  ===========  ==================  ================
Trial  Change to trial M                                            First route  Repair rounds at    Outcome
                                                                                 global route (ns)
=====  ===========================================================  ===========  ==================  ================
P      two cuts in the middle column up to y 336 um and at the      16 over,     -4.698, -0.717,     stopped at
       west channel mouth                                           no rule      -2.991              global route
                                                                    given up
P2     P with up to six repair rounds                               as P         ... +0.570 (5th)    1,281 Metal3
                                                                                                     minimum-area
                                                                                                     markers
P4     P2, and each narrowed Metal3 pad lengthened to the layer's   16 over,     -2.970, -0.940,     trunk PASS, EM
       minimum area, as the grid generator does for its own         no rule      -0.467, +0.824      FAIL, 108 items,
       two-cut stacks                                               given up                         131.7%
P5     P4 with the column's area starting at y 37 um, above the     11 over,     -2.192, -4.000,     trunk PASS, EM
       south margin's rows                                          no rule      +0.544              FAIL, 15 items,
                                                                    given up                         145.7%
P6     M with two cuts only in the strips beside the lowest SRAM    1 over, no   -5.624, -2.559,     stopped at
       (y 157 to 336 um) and at the channel mouth                   rule given   -4.556              global route
                                                                    up
P6b    P6, routing the whole top again after each repair round      as P6        -2.085, -4.715,     stopped at
                                                                                 -3.541              global route
P7     P6 with up to eight repair rounds                            as P6        ... -0.455 (7th),   stopped at
                                                                                 -1.574 (8th)        global route
=====  ===========================================================  ===========  ==================  ================

One run between P2 and P4 computed the pad patches from the layer's minimum
area in the wrong unit; its patches covered the die and its global route was
37,094 tracks over. It judged nothing and is not in the table.

Narrowing did what it was for: no trial gave up a clock net's rule, and
the trunk check passed on P4 and P5. Electromigration did not follow:

- P4, where the middle column's stacks were narrow down to the die edge, failed
  on the south margin's lowest rows at the column's east end: ``VSS Metal1
  wire 131.7% (1604.39, 11.34) in rail``, next to a narrowed VSS stack that
  drains the rows under ``u_path_11``. A link at the die centre,
  ``(1196.35, 873.62) in _15840_``, read 111.7% where all stacks have six cuts.
- P5 kept six cuts in the south margin, and failed on a link in an
  sg13g2_inv_8 at the die's south-east corner (145.7%), a hold buffer
  beside a VDD stack at the die centre (131.0%, ``(1184.75, 862.39)``) and the
  same margin rail (127.6%).

Each narrowing changes the placement and the repair at global route, and the
hot spots move with the cells: P5 ended with 26,721 cells against 25,206 in
M. The centre of the die, y 860 to 885 um beside the clock root and the
partitions' latency pads, held an item over the limit in the base (100.0%),
P4 and P5, whatever the stacks.

With the narrowing confined to the two strips (P6, P7), the first global
route was one track over and gave up no rule, but repair at global route no
longer converged: each round mended the worst paths and the reroute made
others (a sg13g2_nand2_1 driving 0.469 pF on ``u_sweep.finished``'s path to
the coefficient SRAM's address in P6b), and eight rounds still ended 1.574 ns
short. Routing the whole top again after each round (P6b) did no better than
the incremental reroute. The flow stops there by design.

A last trial of this kind (P8) kept P6's areas and took back each repair
round after the first that did not raise the worst setup slack, asking each
later round for 0.2 ns more margin. Its first build also took back the
partition's only round, which changed the partition's layout, so the top's
run had no partition current to count and was not judged. With the first
round always kept, the partition kept its round at the same slack
(+0.905 ns), though its GDS still differed from before (the slack read before
the loop is the only other change there, and the difference was not traced),
and the top's best of eight rounds was -0.822 ns (rounds kept at -5.624, -4.243, -1.916 and
-0.822 ns), and the flow stopped at global route.

Trial X, on a copy of the clean clone of ``a5a2d44`` (the release layout),
tested whether the current that runs along the rails between two straps of
one net comes from the straps' voltages differing between TopMetal2
crossings: it laid the crossings at 10 um every 33.6 um in place of 20 um
every 67.2 um, the same TopMetal2 cover with twice the points that tie the
straps together. Placement and global route came out the same to the
figure. The worst link fell only from 100.6% to 100.2% (0.0350 to 0.0349
mA), and the ECO rounds ended 0.004 ns short, so the rail current there is
the row's own cells' and not the straps'.

One more trial (MX) kept trial M whole and gave the trunk and H nets to the
router first, with the router's own setting that routes a net early, lets
it give way last and bounds its length (1.5 times the span of its pins).
The first global route came out as in M, 164 tracks over, and gave up the
rule of the same six clock nets; the trunk check failed on 133 um of
TopMetal1 and 36 um of Metal5 at default width. Net order does not reach
the step where the router gives up a rule.

Outcome
-------

The release layout is kept, and its top item (100.6%) stays open in
``signoff/pending``. Six cuts a level in the top's stacks, with long nets
buffered at placement, cleared the item with 19% to spare in trial M, but
gave up the trunk's rule in global routing. Routing the trunk again (T, T2)
left parts of it at default width, and narrowing the stacks along its path
(P to P7) kept the rule but moved the hot spots to new cells, up to 145.7%,
or left a global route whose repair did not converge. The items follow the
placement of strong, busy cells beside the stacks, most of all at the die
centre beside the clock root, rather than one setting of the grid.

Not checked
-----------

The trials were judged on the groups above only (trials P to P7 on the trunk
check as well). Their timing at sign-off,
hold beyond the flow's own figures, the decks and the drop were not run.
