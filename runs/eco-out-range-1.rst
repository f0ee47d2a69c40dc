Range flag ECO, trials
======================

Release 2.1 adds the sticky flags OUT_RANGE0 and OUT_RANGE1 (interface
specification, section Cancelled output range) as a metal-only ECO on the
routed release 2.0 top. These trials ran on the working build of the release
2.0 layout, whose GDS and DEF of both levels carry the checksums of the
release 2.0 record (``make check-base-layers``, run before each trial by the
ECO's first stage). The patched RTL synthesizes to 17,757 cells
(``make synth-out-range``), which the sign-off's equivalence check compares
with the ECO netlist.

The patch
---------

The flags are taken from the crossbars' error registers in the hub. A value
is within range when its bits 13 and 12 are equal, so each of the four range
tests is an XNOR of those bits. Each branch's set is then "either value out
of range while the output registers load", with the load taken from the net
that loads them (``_04208_``, driven by ``remap8780``, the AND of
``u_receive.error_slot`` and the end of the sweep). The two flags are the
spare scan flops of groups 027 and 032, beside the status registers, 600 to
950 um north of the crossbars, so each set crosses the middle column once
through a buffer of drive 4. At each flag, an OAI21 with its A2 left on the
group's tie forms the clear (the status clear net ``_03979_`` and write data
bit 7 or 8), two NAND2s keep the flag unless cleared and add the set, and an
AOI21 with an inverter joins the flag to its read-data bit under the existing
STATUS read select ``_03631_``. revision_0's bit moves to its tie-high.

The final gate list (``eco/out_range/gates.txt``) uses 26 gates and 2 flops
from seven groups (005, 017, 018, 019, 025, 027, 032), changes 83 pins and
creates 27 nets. Its report, made before any routing by ``make
build/ics_top_out_range/gates.rpt`` (``runs/eco-out-range-1/gates.rpt``),
gives each pin's net, its distance from what it joins (an existing net's
nearest pin, or the farthest other cell of a new net), and the free Via1
sites on its Metal1 in the release 2.0 database: every pin has one. The
longest joins are the two sets, 619 um (branch 0) and 951 um (branch 1),
and the write data bits, 376 um and 283 um.

Trials
------

Slack is the flow's own final report at the slow corner (setup) and fast
corner (hold); on the release 2.0 top it reads +0.504 ns and +0.102 ns, and
the sign-off +0.476 ns and +0.089 ns. Routed nets counts the touched nets
and those that a pass released because a marker named them.

=====  ===================================  ==========  ==========  ========  =====================================
Trial  Gate list                            Routed      Setup       Hold      Result and cause
                                            nets        (flow)      (flow)
=====  ===================================  ==========  ==========  ========  =====================================
1      MUX2 and INV range tests; each       93 (59      +0.458      +0.102    Setup lost 46 ps. The load net's
       set a NAND2 of the load net and      touched,                          driver, a nor2b_1, drove 0.089 pF at
       the branch's range                   2 passes)                         1.13 ns slew to the two new NAND2s
                                                                              207 and 66 um away: the path to
                                                                              ``u_receive.out0_q[13]`` fell from
                                                                              +1.21 to +0.46 ns.
2      the load net through one inverter    98 (61,     +0.499      +0.102    Timing restored; the new Via1 check
       beside its driver and a buffer;      2 passes)                         then found four pins with no free
       each set an AOI21 of both ranges                                       site (the multiplexer outputs of
       and the inverted load                                                  groups 017 and 019, two inverter
                                                                              outputs), which the router reached
                                                                              only by moving 37 other nets.
3      range tests of 017 and 019 as        61 (61,     +0.489      +0.102    Every pin reachable and routed in
       OAI21 with NAND2; 017's other        1 pass)                           one pass; sign-off's electrical
       inverter                                                               check failed: the OAI21 of 019
                                                                              drove 168 um to group 018 at 2.89 ns
                                                                              slew (limit 2.507 ns at slow).
4      019's buffer after its OAI21         72 (63,     +0.490      +0.102    Met: sign-off on logic, timing and
                                            2 passes)                         layout passed (run try-or-4 below).
=====  ===================================  ==========  ==========  ========  =====================================

Every trial kept every release 2.0 cell in place and routed with no marker,
antenna violation or open. The trial 2 list stays in the project as
``eco/out_range/tests/blocked_gates.txt``, on which ``make
check-eco-access-selftest`` sees the access check stop at its four pins.

Two faults of the scripts showed on the way. The splice of the routed nets
stopped on ``_03162_``, revision_0's tie-low net, which has no load once
METAL bit 0 moves and so needs no wiring; the splice now accepts a net left
with one pin. The sign-off's frozen check could not read the router's
database (a newer schema), so its start is the release 2.0 DEF.

Trial 4 in the sign-off
-----------------------

``signoff run signoff/ics_top_out_range.toml --only logic,timing,layout``
on trial 4 passed 21 checks: frozen (cells_added, cells_removed,
cells_resized and cells_moved 0, nets_rerouted 69), equivalence with the
synthesized patched RTL (6 of 6), rtl, structure, crossings, slack (setup
+0.469 ns, hold +0.089 ns), electrical, clocks (skew 0.331 ns), routing,
antenna, grid, power (132.96 mW against 132.95 mW at release 2.0) and
drop. The bench, coverage, mutants, gate-level simulation and decks waited
for the testbench patch and the whole run.

The 7 ps of setup lost is coupling: ``u_solver.resid_write_data0[16]``,
whose path touches no rerouted net, gained 3 fF on ``rebuffer4110``'s long
net, which a new set wire now runs beside. Hold did not move.
``make check-spares-eco TOP_CONFIG=ics_top_out_range`` passed 5 of 5: 954
spare and revision cells in place, 29 used (26 gates, 2 flops and
revision_0's tie-high) and listed, 60 of 67 complete
groups left.
