Top supply current at its causes
================================

The whole sign-off of ``25f5f22`` (``release-3.rst``) left the top with 19
items over the allowed density, all on Metal1, worst 144.5%. Every one is a
rail, or a link of a cell pin that carries rail current in the solver's
network, where too much current collects on one rail segment before a stack.
A pin link is judged at the width of the pin's finger (0.25 to 0.26 um), so
about 38.5 uA of solved current is the most that any rail segment may carry
where it passes through a pin. The largest cells at the top draw more than
that alone.

The causes, read from the instance currents of each run beside the items over
the limit:

- clock cells: 73 sg13g2_buf_16 and 62 sg13g2_inv_16 in the trees, drawing
  up to 68 uA each, and the three partition latency pads abutting on one row
  at the die centre;
- the margin rows, whose VSS strap overlapped only their last 4.8 um, so that
  22 um of input buffers drained into one stack;
- the ends of the middle column, 55 um from a stack of one net;
- the full-width rows between the south partitions and the die edge, fed only
  at the margins and the middle column, into which placement put a block of
  correlator flip-flops once the column straps were denser.

Each trial was built with ``make THREADS=8 final-top`` in one build folder
and judged with ``signoff run signoff/ics_top.toml -j 8 --only power,ir`` and
``make check-em LEVEL=ics_top`` on its currents. Setup and hold are the flow's
figures at final. Trials 1 to 8 used the partition of ``25f5f22`` (67.2 um
straps).

Note that trials 1 to 9 were judged without the partitions' current. The run
prints "each ics_path counts with the 21.08 mW of its own run", but with
``--only power,ir`` its script gives every partition 0 W (38 to 40 mW in
all, against about 124 mW in a whole run). The whole sign-off of trial 9
showed the difference: the partitions' current runs through the top's
TopMetal2 crossings, and where they sag, the top's Metal1 rails carry current
between neighbouring straps of one net. ``--only levels,power,ir`` counts the
partitions (its levels item fails while the partition's own run does), and
trials 10 to 12 were judged that way.

======  ==============================================================  =====  =======  ========  ========
Trial   Change                                                          Items  Worst    Setup     Hold
======  ==============================================================  =====  =======  ========  ========
base    ``25f5f22``                                                     19     144.5%   +0.588    +0.094
1       trees and tap roots of sg13g2_buf_8 at most, no inverters; two  10     153.6%   +0.209    +0.102
        strap pairs over each margin's rows; a strap of the far net at
        each end of the middle column; global-route repair rounds
2       1, and the middle-column straps at 33.6 um a rail (4.8 um)      4      135.4%   +0.359    +0.103
3       2, and soft blockages over the rows between the partitions and  8      138.9%   +0.456    +0.105
        the die edge
4       3, and the partition latency pads two rows apart                2      104.6%   -0.390    +0.102
5       4, and an ECO that locks only the cells it left unchanged,      3      112.8%   +0.506    +0.101
        with a second ECO round
6       5 with trees of sg13g2_buf_4 at most                            not    not      +0.508    +0.109
                                                                        run    run
7       5, with the global route kept on its tracks                     5      120.0%   +0.503    +0.100
8       7, and the tree's sg13g2_buf_8 kept off each other's rails      not    not      stopped   stopped
                                                                        run    run
9       8 with the partition at 33.6 um (``em-2.rst``)                  0      96.8%    +0.502    +0.102
9 in    9, judged in its whole sign-off with the partitions' current    5      131.6%   +0.502    +0.102
full
10      9, with clock leaves of at most 80 um                           6      120.4%   +0.094    +0.103
11      10, with TopMetal2 crossings of 16 um at 67.2 um a rail         1      103.9%   +0.154    +0.102
12      10, with TopMetal2 crossings of 20 um at 67.2 um a rail         0      99.9%    +0.164    +0.103
======  ==============================================================  =====  =======  ========  ========

Trial 1 took the worst cell from 67.7 uA to 45.5 uA and cleared the margins
and the column ends, but the partitions' latency balance then needed three
sg13g2_buf_16 pads, which stood side by side at the centre and put 59 uA on
one VDD link (153.6%). Trial 2 cleared the centre rows on the denser straps,
and placement moved 437 correlator window flip-flops into the unfed rows
under ``u_path_11``, whose current reached the column's east end (135.4%).
Trial 3 kept them out. Trial 4 moved the pads apart and left two items near
100%, but its setup missed by 0.390 ns: the ECO locked every standing cell
before its repair, which then resized nothing. The lock now holds only the
cells that the repair left unchanged, while the new ones are legalized
(trial 5). A CTS option that limits each tree cell's load to a share of its
Liberty limit was tried in trial 4 and built the same tree, so it was
dropped.

Trial 6 built the trees of sg13g2_buf_4 at most. Its clock reached the last
flip-flop at 4.927 ns, over the 4.6 ns limit on insertion delay, so it was
not judged further. Trial 7 took the global route on its tracks from the
partition pitch run (``em-2.rst``). Its worst items were two tree
sg13g2_buf_8 of 38.9 and 34.8 uA in neighbouring rows under the correlator
SRAM (120.0%), and a tree sg13g2_buf_8 beside the west H junction. Trial 8
steps each tree sg13g2_buf_8 two rows at a time until no other one, and no
trunk or H buffer, stands within a strap pitch and a row of it. Its detailed
route left one antenna violation and stopped, before the 33.6 um partition
was taken in, so it was not judged.

Trial 9 is trial 8 built in full with the partition of ``em-2.rst``. Its
detailed route was clean, its clock spread moved 12 of 166 tree
sg13g2_buf_8, and without the partitions' current the check passed at 96.8%
(77.0% in the partition). Its whole sign-off, with the partitions' current,
left five items over (worst 131.6% in the VSS pin of ``rebuffer1798`` at
(1509.9, 653.9)), all in the east half of the middle column, which feeds the
east partitions' crossings. It also failed the clock slew limit on two pins
(155 ps at the typical corner, limit 150 ps) of a register leaf that the tree
builder had spread across ``u_resid_ram1``, 200 um from end to end.

Trial 10 bounded the leaves to 80 um, which cleared the slew (59 ps at most)
with a skew of 0.646 ns and the setup slack at +0.098 ns in sign-off, and left
six items over (worst 120.4%). Trials 11 and 12 widened the TopMetal2
crossings and brought them closer, which lowers the sag between straps and
leaves the placement and routing of signals alone. At 20 um and 67.2 um a
rail the crossings cover 60% of the die, inside the kit's TopMetal2 density
window of 25% to 70% (at 10 um and 100.8 um they covered 20%, under its
minimum). With the partition's feed points regenerated from that top::

    em: PASS, worst 99.9% of the allowed density (VDD Metal1 link)      (top)
    em: PASS, worst 76.5% of the allowed density (VSS Metal1 link)      (partition, trial 11 feed)

The top's worst items, at 99.9% and 99.3%, are pin links beside the
partitions' latency pads and in a row of correlator flip-flops at (1497.5,
881.2). The margin is thin, and a whole sign-off of the release commit gives
the figures of record (``release-4.rst``).

Not checked
-----------

Trials were judged on the groups named above only. Timing at sign-off, the
decks and the drop with the partitions' own currents were checked only on
the release run.
