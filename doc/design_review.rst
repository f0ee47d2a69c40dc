Design review
=============

The plan was reviewed twice against the statement of work by readers who had
no part in it. Each finding below came with a concrete failing case. The
plan and the implementation plan (``doc/plan.rst``) carry every fix. The last
column names the bench run (``+test=NAME`` of the top-level testbench), the
flow run or the check that shows the finding closed. Every bench run and check named
in the two review tables passed in the clean-clone build of commit ``9f37f7b``
(``runs/release-2.rst``), which also ran the partition and top to GDS and
through the whole sign-off.

First review
------------

OP findings are ordinary operation, LIM findings limits, errors and mode
changes, and BUD findings budgets.

======  ========  ==============================================  ==============================================  ======================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ======================================
OP-1    serious   The error of sample n returns after the window  Two window depths (TAPS+2 entries). Filter      ``converge``: convergence against the
                  of sample n+1 is loaded, so some taps           and correlator both run on the receive slot.    model with the strobe phase stepped
                  correlate against the next window and the                                                       through all six values.
                  solver converges to a shifted answer.
OP-2    serious   Unwritten coefficient, residual and             Initialization sweep of the three RAM groups    ``resets`` (rst_n in mid-traffic),
                  correlation RAMs and delay line give X in       after every reset and BIST. Held paths load     every run from reset; gate-level runs
                  simulation and garbage in silicon.              zeros into their window.                        from random and all-ones starts.
OP-3    serious   With two samples written as a pair, the         Masked write of each sample as it arrives,      ``delay_edges``: D = 4 and D = 512
                  newest sample is not in the delay line in time  one read a slot, minimum D of 4.                at the worst strobe phases.
                  at small D.
OP-4    minor     One block pulse applied at one cycle swaps      Every unit applies the boundary at its own      Model comparison across every block
                  coefficients inside a pass or clears sums       sample, with the offsets stated.                boundary in all runs.
                  early.
OP-5    serious   Bulk delays of one branch limited to 8 samples  Each partition returns its delayed tap-0        ``delay_split``: D00 = 10, D10 = 400
                  apart, while each path may be set anywhere.     sample, lag correlations are formed per         and the mirror on branch 1.
                                                                  branch on the delayed streams.
LIM-1   serious   Different memory fills give different outputs   As OP-2. APB accesses end with PSLVERR until    As OP-2.
                  from the second block on. A reset leaves the    the sweep ends.
                  old solution in the coefficient RAM.
LIM-2   serious   presetn alone returned the settings to          presetn resets only the bus interface and the   ``resets``: presetn in mid-traffic and
                  defaults under converged coefficients, and      bus side of the handshake. The bundle is        during a settings write.
                  could load a half-reset bundle.                 loaded from a holding copy.
LIM-3   serious   A late tx strobe moves the pairing by a sample  Pairing by strobe timing, restart with a hold   ``strobe_errors``: late and early
                  for good.                                       on a strobe error, the block discarded and the  strobes on rx and on tx.
                                                                  next swap skipped.
LIM-4   serious   Gating the correlator sums stops their          Adaptation switches at a block boundary, the    ``adapt_toggle``: full scale,
                  clearing, and 306 full-scale products wrap a    gate opens at every boundary, sums are 35 bits  saturated error, toggled mid-block.
                  34-bit sum.                                     wide.
LIM-5   minor     A minimum D of 2 does not fit the worst strobe  As OP-3.                                        As OP-3.
                  phase.
LIM-6   minor     A datapath enable or memory write during BIST   Both refused with PSLVERR during BIST. Enables  ``bist``: writes attempted during
                  is lost, and an access can follow A_BIST_EN at  held low a cycle each side of A_BIST_EN.        BIST.
                  once.
BUD-1   serious   850 um partitions at 52% leave 7.7 um2 a cell.  Partition side, die and middle column are       Floorplan check: partition
                                                                  derived from the first synthesis.               utilization at the first floorplan.
BUD-2   serious   Metal1 and Metal5 both run horizontally, so     Metal1 rails join TopMetal1 by stacked vias.    Grid check at placement
                  Metal5 straps meet few rails.                   Metal5 only crosses SRAM supply pins.           (``signoff run --early``, the flow's
                                                                                                                  own grid check).
BUD-3   serious   The cell ceilings allow three times the         Ceilings kept. The size target is held by the   Cell counts at first synthesis and
                  estimate.                                       TAPS choice and the placed counts.              after placement in ``runs/``.
BUD-4   minor     The stock strap pattern gives about 3.8% drop   At least 120 um of TopMetal1 per rail down the  signoff ir at the top with the ten
                  at the top.                                     middle column, rescaled from the power figure.  north-edge taps as sources.
BUD-5   minor     SRAM input hold misses by up to 0.74 ns.        SRAM clock pins early by up to 0.5 ns, delay    Hold at slow and fast in signoff and
                                                                  cells for the rest.                             the skew script.
BUD-6   minor     The clock trunk is about 3.1 mm, not 2.7 mm.    Estimates corrected to 3.2 mm and 3.4 ns.       Insertion-delay script on the routed
                                                                                                                  design.
BUD-7   minor     10 ns outside on each side of the APB cycle     APB outputs straight from pclk registers.       signoff timing in func at the slow
                  leaves nothing for combinational outputs.                                                       corner.
======  ========  ==============================================  ==============================================  ======================================

Second review
-------------

======  ========  ==============================================  ==============================================  ======================================
Case    Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ======================================
R2-1    serious   Pairing by sample index from the first strobes  Tap 0 is the transmit sample whose strobe came  ``converge`` and ``delay_edges``
                  gives the wrong delay when the transmit stream  D slots earlier, with one rule for the strobe    start the transmit stream after the
                  starts later, and a reset between the strobes   phase. No start-up index.                       receive stream.
                  of one slot shifts it by one sample.
R2-2    serious   16-bit lag words round a quiet reference to     Lag words keep 14-bit mantissas with a shared   ``quiet_burst``: transmit 0 at
                  zero, and the solver then accepts every step    4-bit exponent. No step on a coordinate whose   ``|x| <= 60``, then a 20 dB step.
                  and runs away.                                  loaded diagonal is zero.
R2-3    serious   r00 and r11 shared between branches are wrong   Each branch forms its own R_aa and R_bb from    ``quiet_burst`` with D00 = 512 and
                  for two blocks after a power step when the      its own delayed streams (94 lags at TAPS 12).   D01 = 4.
                  bulk delays differ.
R2-4    serious   A strobe error restarts the counters but the    A restart begins the D + TAPS hold on all four  ``strobe_errors``.
                  estimates run on with the wrong references.     paths, and statistics stay invalid until it
                                                                  ends.
R2-5    serious   Holding one path corrupts the solution of the   A branch is not solved for any block in which   ``hold_change``: correlated references
                  other path of the same branch when the          either of its paths was held for one sample.    and a change of D10 by one.
                  references are correlated.
R2-6    serious   The estimated Toeplitz matrix need not be       Diagonal load of an eighth of the branch's      ``converge`` on band-limited
                  positive definite, so coordinate descent can    summed reference power on every diagonal term.  references, and the model's
                  diverge.                                                                                        convergence runs.
======  ========  ==============================================  ==============================================  ======================================

Findings from the mutant runs
-----------------------------

These came out of the work on the mutants that survived the sign-off mutants
check at commit ``d5e0637``. The RTL is frozen (implementation plan, section
RTL freeze), so each fix is a statement in the interface specification or an
entry among the bench's known weaknesses, and no design change. The runs
named here passed in the bench of both mutants runs in
``runs/mutants-1.rst``.

======  ========  ==============================================  ==============================================  ======================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ======================================
B-1     minor     The solver's write-back retries a word that     None in the RTL. The retry and the hold of the  ``bist``, fourth run: BIST starts at
                  the coefficient memory refuses, but no          write-back's pair register are dead logic, and  the edge at which the write-back of
                  sequence reaches a retry that matters. The      the mutant that loads that register in every    branch 1 enters its read state. It
                  memory refuses the solver only while BIST or    cycle (top 11) stays a known weakness of the    passes with that mutant as well.
                  its sweep holds it, and APB and the loader      bench.
                  always yield to the solver. A BIST start stops
                  the solver at the edge at which BUSY rises, so
                  a retry lasts one cycle, is flushed, and still
                  finds the pair register as it was loaded. The
                  sweep follows only rst_n or BIST.
B-2     minor     The crossbar clears its error register while    The interface specification leaves the value    ``bist``, third run: an rx strobe at
                  the sweep after BIST runs, so an rx strobe      of that sample open.                            the last edge before the sweep.
                  sampled at the last edge before the sweep
                  gives out_strobe with out* at zero, not the
                  receive sample.
B-3     minor     The strobe checks still run in the first cycle  The interface specification says that a strobe  None. The cases keep strobes off that
                  of the sweep after BIST, so a strobe due then   due then may still be flagged, and the model    cycle, and a scratch run with an rx
                  sets RX_ERR or TX_ERR although the sweep        refuses a case with one.                        strobe due there showed RX_ERR set.
                  ignores it. Strobes due later in the sweep set
                  nothing.
======  ========  ==============================================  ==============================================  ======================================

Release 1.1 review
------------------

The plan's section on the receive clip flags, first written as a flag on the
cancelled output, was reviewed once against the statement of work, the plan
and the frozen interface specification. The plan carries every fix. The
bench runs are those of the patched copy (``+test=NAME +rx_clip=NAME``).
Every run and check named below passed in the clean-clone build of release
1.1 (``runs/release-8.rst``).

======  ========  ==============================================  ==============================================  ======================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ======================================
CLIP-1  serious   A flag on the output takes the sum bits of the  The flag moves to the receive port registers    ECO sign-off (``ics_top_rx_clip``):
                  crossbar's add, the critical path, and a        (CLIP-2). The ECO is a netlist difference that  cells added 79 and moved none, within
                  copied cone loads all 128 estimate nets.        stops at existing nets proved equal.            their goals, setup and hold against
                                                                                                                  release 1.0, and equivalence.
CLIP-2  serious   The 14-bit output clips only when both          Flag receive full scale, I or Q, per branch,    ``strobe_errors`` with ``levels``:
                  estimates pass 6,144, so an overload that the   at E0+1 from the port registers.                both branches, I and Q, at -2048 and
                  controller must see sets nothing.                                                               2047, canceller on and off; 2046 and
                                                                                                                  -2047 set nothing.
CLIP-3  minor     The specification gives where a STATUS read     The specification states the edge of a write    ``apb_map`` with ``clear``: sets at
                  acts but not a write-1-to-clear.                and that a set there wins, for all five bits.   S-1, S and S+1 against a clear, for
                                                                                                                  both flags and RX_ERR.
CLIP-4  minor     After an early rx strobe the cancelled values   Take full scale at the port registers, which    ``strobe_errors`` with ``levels``:
                  are open, so an output flag there is unknown.   take every strobe.                              an early strobe at full scale.
CLIP-5  minor     A filled routed database has no free sites, so  Remove fillers only under new cells and put     ECO sign-off frozen check. It counts
                  new cells remove fillers and a frozen check     them back.                                      no filler, so only the two new flops
                  fails on them.                                                                                  are excepted.
======  ========  ==============================================  ==============================================  ======================================

The bench of the patched copy also found that the interface specification
gave the bus side's lag after the sweep for ID and the settings registers
only, while release 1.0 refuses every register until it has seen the sweep
end. The specification now gives the lag for every register (Access
timing), and the ``resets`` and ``bist`` clip runs check it edge by edge.

Release 2.0 review
------------------

The plan's section on release 2.0 was reviewed once against the statement
of work and the whole plan. Some area figures of the findings were
estimates, and the fixes were checked against the floorplan's real sizes.
The plan carries every fix. From release 2.0 the clip runs of release 1.1
are part of the bench in ``tb/`` and run on the 2.0 RTL, with the VERSION
runs chained as ``+version=NAME``.

========  ========  ==============================================  ==============================================  ======================================
ID        Severity  Failing case                                    Fix                                             Covered by
========  ========  ==============================================  ==============================================  ======================================
SPARE-1   serious   A driver reads 0x00C while rst_n is held or     VERSION is answered on the bus side, in the     ``adapt_toggle`` with ``resets`` and
                    during the sweep. A VERSION that shared ID's    pclk domain, and a read of it never ends with   ``delay_split`` with ``bist``: reads
                    path would end with PSLVERR, the sign of        PSLVERR once presetn is high.                   with rst_n held, every cycle from F-2
                    release 1.x, and the driver would ignore                                                        to F+21 of the sweep, during BIST,
                    RX_CLIP0 and RX_CLIP1 on a 2.0 part.                                                            after presetn alone and rst_n alone,
                                                                                                                    writes of VERSION and ID.
SPARE-2   serious   A plain grid clear of the halos puts no group   Groups by query: port register clusters, the    The spare check on both final
                    in the channels or margins, where the port      channel mouths, a grid over the middle column   databases (``make check-spares-path``,
                    registers and the clip logic stand, and the     and the partition's rows, and any row out of    ``check-spares-top``), failing once
                    nearest group is 750 um away.                   reach. No cell over 150 um from a group, at     with one group removed
                                                                    most 5% of the placed cells.                    (``check-spares-selftest``).
SPARE-3   serious   A spare flop that joins the nearest leaf net    Spare flops are clocked from the start by the   The spare check's clock item, which
                    in an ECO can land behind a clock gate.         ungated clock of their domain, with its         lists every spare flop with its leaf
                                                                    synchronized reset.                             net and traces it to clk or pclk
                                                                                                                    through no clock gate.
SPARE-4   serious   A used spare flop keeps its tied scan data and  Spare flops are in their domain's chains from   Scan shift simulation of the final
                    enable, and checks that count spares apart      the start, D tied low, and every check counts   netlists through every chain
                    pass it, so full scan is lost unseen.           them like any other flop.                       (``make check-scan-shift``), spare
                                                                                                                    flops included.
SPARE-5   serious   An ECO starts from a rebuilt database that may  The release record gives the checksums of both  The release 2.0 record with the
                    differ from the masks' base layers.             levels' GDS and DEF, and ``tools/README.rst``   checksums; the first metal-only
                                                                    the tool versions of that build.                ECO's start step.
SPARE-6   minor     One tie driving 24 pins, under dont_touch,      No tie cell drives more than eight pins.        The spare check's wiring item, and
                    breaks a fanout limit below 24.                                                                 sign-off's electrical checks at both
                                                                                                                    levels.
SPARE-7   minor     The unused tie of a revision cell can be        Both ties are kept in synthesis and are         Count of revision cells and their
                    removed by synthesis, so its bit could never    dont_touch in the layout (``revision_*``).      ties in the netlist, and the spare
                    change.                                                                                         check's revision item at the GDS.
SPARE-8   minor     The tie outputs are on Metal1, so a fix in      No change: any ECO that uses a spare changes    None.
                    upper metal alone still needs the Metal1 and    those masks too.
                    Via1 masks to change METAL.
========  ========  ==============================================  ==============================================  ======================================

Release 2.1 review
------------------

The plan's section on release 2.1 was reviewed once against the statement of
work and the whole plan, and the plan carries every fix. The section was
first written for a full-scale flag at -8,192 and 8,191, which RANGE-1
replaced.

========  ========  ==============================================  ==============================================  ======================================
ID        Severity  Failing case                                    Fix                                             Covered by
========  ========  ==============================================  ==============================================  ======================================
RANGE-1   serious   A full-scale test of four 14-bit values needs   The flag is OUT_RANGEr: a value loaded into     The gate list with the spare, distance
                    about 120 gates, 50 of them NOR-type, where a   out_r with bits 13 and 12 differing, taken      and Via1 access of every pin, made
                    group has two NOR2. The output registers fill   from the crossbar's error registers in the hub  before routing (``runs/eco-out-range-
                    the west margin, which has no group within      and qualified by the load net. About 25 gates   1.rst``); the spare check's ECO form;
                    100 um and no spare track, and the clamp is an  in the hub groups, no ECO wire through the      the ECO sign-off with no cell added,
                    internal net that the proof never pairs.        west channel mouth.                             moved or resized and base_layers kept.
RANGE-2   serious   Cases regenerated from a model of release 2.1   The model takes the release as a setting. The   ``make model-check``: both case sets,
                    expect VERSION 0x0201, so the unchanged         committed cases stay those of release 2.0, and  2.0 equal to the committed cases and
                    release 2.0 bench fails on the 2.0 RTL and      the 2.1 cases are generated into the patched    2.1 differing only at VERSION and
                    netlists; cases left at 2.0 disagree with the   copy. The bench's VERSION value and STATUS      STATUS bits 7 and 8; release 2.0
                    model, and STATUS masks of 0x1F hide bits 7     mask change only in the testbench patch.        sign-off in the same ``make signoff``;
                    and 8.                                                                                          the patched bench's STATUS reads.
RANGE-3   minor     The spare check's group completeness and its    An ECO form on the ECO top: spares keep master  ``make check-spares-eco``, and
                    150 um reach fail once any group is used.       and place, unused spares keep their ties, used  ``check-spares-eco-selftest``, which
                                                                    ones match the gate list; remaining groups and  fails on a used spare that the gate
                                                                    reach are recorded.                             list does not name.
RANGE-4   minor     The output registers hold their value between   The flag is qualified by the net that loads     Bench runs that clear the flag while
                    strobes and after a missing strobe, so an       the output registers, so each value sets it     an out-of-range value is held, and
                    unqualified test sets the flag at every edge    once.                                           after a missing strobe.
                    and a clear never sticks.
RANGE-5   minor     The ECO route also releases nets near a         Other nets are routed again only where the      The gate list's Via1 count of every
                    marker, and unused spare outputs and the free   router must make way, counted as                pin in the release 2.0 database, which
                    tie of revision_0 may have Metal2 over their    nets_rerouted, and every chosen pin's Via1      stops the flow on a pin without a free
                    access points.                                  access is checked in the release 2.0 database.  site; nets_rerouted in the ECO
                                                                                                                    sign-off.
========  ========  ==============================================  ==============================================  ======================================

Release 3.0 findings
--------------------

Two defects of the release 2.1 top were found from its structure and flow
settings rather than in a run, since RTL simulation never shows a register
going metastable. Release 3.0 carries both fixes.

========  ========  ==============================================  ==============================================  ======================================
ID        Severity  Failing case                                    Fix                                             Covered by
========  ========  ==============================================  ==============================================  ======================================
RESET-1   serious   rst_n alone clears the handshakes' busy and     Each reset passes a second two-flop             ``make check-reset-crossings``, which
                    done at once, inside the setup window of the    synchronizer on pclk. The handshakes and the    fails on the release 2.0 top with 600
                    slave's registers, which run on presetn: a      slave's ready flag run on the view of rst_n,    crossings and passes on release 3.0;
                    waiting access can end OKAY with data 0, or     the slave's state on the view of presetn, and   the bench's reset runs of release 3.0
                    apb_pready can be metastable at the bus.        only the APB outputs keep presetn itself. The   against the interface specification,
                                                                    sample side's results have no reset, so an      section Resets, which fail on the
                                                                    answer already acknowledged keeps its data.     release 2.1 RTL.
RESET-2   serious   presetn alone clears the slave's state at       As RESET-1: the handshakes take start and       As RESET-1, with the bench's runs of
                    once, inside the window of the handshakes'      confirm from the state on the view of presetn,  presetn cutting a settings write at
                    request <= confirm. The sample side can apply   which changes only at pclk edges, so a cut      every pclk edge of its progress and
                    a bundle that the bus side dropped, and the     write takes full effect on both sides or none.  the bus copies compared with the
                    copies then disagree with what the canceller                                                    sample side's settings.
                    uses.
PDN-1     minor     The top's settings set tap_clearance twice      ``supply_tap_clearance`` and                    The release 2.0 top rebuilt to the bit
                    (supply taps, clock trunk), so the trunk's 15   ``clock_root_offset``. The gap stays 50 um,     with the renamed settings
                    um cut the VDD bus 50 um wide at each VSS tap,  as built and signed off, and the power          (``runs/reset-views-1.rst``); drop,
                    and a change to the trunk would reshape the     document states it.                             electromigration and the clock trunk
                    supply bus unseen.                                                                              check of release 3.0.
========  ========  ==============================================  ==============================================  ======================================
