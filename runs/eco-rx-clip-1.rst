Receive clip ECO, first trials
==============================

Release 1.1 adds the sticky flags RX_CLIP0 and RX_CLIP1 (interface
specification, section Receive full scale) as an ECO on the routed release
1.0 top. These trials ran on a build of ``a77fdb3`` whose top GDS has the
release 1.0 checksum (2e42f9e2...), with the scripts of ``flow/eco/`` as
they stood at each trial (``8fab034`` holds those of trial 5, ``d96d74b``
those of trial 7). Trials 1 to 6 missed the ECO's targets. Trial 7 met them
in a whole sign-off run of ``ics_top_rx_clip``, with the bench's reset run
still failing, and its flow is the one of release 1.1
(``release-8.rst``).

Netlist difference
------------------

``make synth-rx-clip`` gives 17,591 cells for the patched top, 38 more than
the frozen top. ``flow/eco/netlist_diff.py`` (seed 1, 14 s) finds the two
new flops and two changed registers, ``u_registers.acc_rdata[5]`` and
``[6]``. Each changed bit becomes one a21o on its old D net and the existing
status-select net, so no release 1.0 cell is left unread. The patch adds 46
gates and 2 flops, and reuses 54 existing nets, the port registers' outputs,
the write data and the reset among them. Its own random check of every
register's next state and every output passes, and fails with one patch cell
inverted. The formal proof of the ECO netlist is left to the sign-off run.

Trials
------

The figures are the flow's own final report at the slow corner (setup) and
the fast corner (hold). On the release 1.0 database that report reads
+0.164 ns and +0.103 ns; sign-off read +0.175 ns and +0.093 ns. Nets changed
counts the release 1.0 nets whose wiring differs from the release 1.0 DEF;
the new nets come on top.

=====  ==============================  ===========  ============  =========  ========  =====================================
Trial  Placement and repair            Route        Cells added   Nets       Setup     Cause of the miss
                                                                  changed
=====  ==============================  ===========  ============  =========  ========  =====================================
1      each cell at the centre of      whole        48            577        -0.208    The router moved 577 nets to make way;
       what it joins, no repair        design                                          ``u_registers.acc_ack``'s D net went
                                                                                       from 23 to 88 segments. Three new nets
                                                                                       over the 0.3 pF limit.
2      flops aimed without their set   whole        56            750        -1.159    As trial 1, with more detours.
       inputs, repair on placement     design
       estimates (8 buffers)
3      as trial 2                      touched      56            174        -3.229    The set path: an inv_1 and an and4_1
                                       nets only                                       drive 0.17 and 0.30 pF, 3.5 ns slew.
4      repair with 400 um wire bound   touched      88            282        -0.761    The clear path runs across the die
       and setup repair (40 buffers)   nets only                                       through buf_1 cells.
5      status cells gathered at        touched      90            254        -5.912    Nets that cross a new cell are routed
       (1041.9, 1181.7), buffers of    nets only                                       again around the held wiring; one
       drive 4 and up (42)                                                             reaches 0.91 pF.
6      as trial 5                      whole        90            1,071      +0.226    Timing met; 90 cells against 80, two
                                       design                                          nets at 0.30 and 0.32 pF.
7      registers at their port         touched      79            262        +0.163    Met. Held clock nets keep their
       registers, status cells         nets, 3                                         double spacing, and the repair's
       gathered, spans clear of        passes                                          shifts are undone.
       Metal1 and Metal2 wires,
       buffers of drive 4 and up
=====  ==============================  ===========  ============  =========  ========  =====================================

Every trial kept every release 1.0 cell in its place and routed without a
marker, antenna or open. Hold at the fast corner stayed between +0.102 and
+0.106 ns. The sign-off command's frozen check, run on a four-cell test of
trial 1's mechanics, passed ports, pins, pin order, outline and placement,
reported cells_added without fillers, and failed clock_tree on the two new
flops until they were excepted. Listing a removed or added filler under
``except`` fails as a name that matches no change, since the check does not
count fillers.

Routing only the touched nets
-----------------------------

The router moves the wires of other nets to make way, and neither
dont_touch nor fixed wiring stops it (trial 1 on a four-cell test: 74 nets
changed for 11 touched). ``flow/eco/route.tcl`` therefore routes the touched
nets in a session of its own, with every other net's wiring turned into
obstructions and the net taken off its cells, and splices the new wiring
into the edited DEF. Nets that a marker names, or whose held wiring lies
within 3 um of one, are released and routed again in the next pass. Nets
whose wires cross a new cell on Metal1 to Metal2 are routed again, because
they block its pins. This held the changed nets to 174 to 282, but the nets
that are routed again take detours around the held wiring (trial 5).

Trial 7
-------

Three causes of the misses were found and cured for trial 7. The repair
shifts the cells beside each buffer that it inserts, fillers and held cells
included, to make room; 425 cells were put back after it. Cells placed over
fillers that wires of other nets cross leave those nets to be routed again,
and routed around held wiring they detoured (trial 5), so each cell now goes
to the nearest span that no Metal1 or Metal2 wire crosses within 60 um (23 of
48 found one). Held nets with the trunk's double spacing were held at single
spacing, which left one spacing marker after the splice. The repair also
chose inverters and buffers of drive 1 and 2 for the long set nets, which
then missed setup by 0.2 ns; drive 4 and up are used now.

The whole sign-off run of trial 7, with the bench then failing its reset
run, passed every other check that it reached: frozen (cells_added 79,
cells_moved 0, nets_rerouted 340, the new nets counted), equivalence, slack (setup +0.174 ns, hold
+0.093 ns), electrical, clocks, DRC and LVS, and the ECO's goals. The
project's checks passed on its database: flat timing +0.172 / +0.093 ns,
insertion 3.733 ns and skew 0.663 ns, scan shift through 1,569 flops on the
chain at scan_out[8], four-state, floorplan, electromigration 92.2% and the
drop of both levels at 1.25 times 1.119%.

The reset run expected a STATUS read at the first edge after the sweep to be
served, as the interface specification then said. Release 1.0 refuses every
access until its pclk copy of the sample side's ready flag rises, 12 edges
later in that run, so the specification now gives that lag, up to 20 cycles,
for every register (Access timing), and the reset and BIST clip runs check
it edge by edge.
