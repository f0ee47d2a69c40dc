Integrating Fairhope-ICS
========================

Fairhope-ICS reaches you as one hardened block, ics_top, in IHP SG13G2. It
holds the canceller's hub, five SRAMs and four copies of the hardened path
partition ics_path, whose layout is merged into the block's GDS. You place
it as a macro, join its supply at ten taps on its north edge, route its
signal pins, and time it by its Liberty views. The ports and their
behaviour are given in Fairhope-ICS interface, section Ports.

Outline and orientation
-----------------------

The block is 2,409.12 um wide and 1,606.08 um high (3:2), with its origin at
the south-west corner. The LEF gives it as CLASS BLOCK. Place it unrotated
(R0) or mirrored, never turned by a quarter, because its pins and straps
follow the kit's preferred routing direction of each layer. Keep the origin on a point that both track grids
share (a multiple of 3.36 um from your track origin in x and y), so that the
pins fall on your Metal2 to Metal5 tracks at pitches of 0.48 um and 0.42 um.

Pins
----

Every signal pin sits on the die edge. The clock enters at the south-west
corner, apart from the other south pins.

======  =====  ====================================  =================  ==================================
Edge    Pins   Ports                                 Layers             Position
======  =====  ====================================  =================  ==================================
west    106    rx0_*, rx1_*, rx_strobe, out0_*,      Metal3, Metal5     y = 788.34 to 817.74 um
               out1_*, out_strobe
east    49     tx0_*, tx1_*, tx_strobe               Metal3, Metal5     y = 788.34 to 817.74 um
north   83     apb_*, pclk, presetn                  Metal2, Metal4     x = 796.32 to 1,490.40 um
south   25     rst_n, scan_en, test_mode,            Metal2, Metal4     x = 796.32 to 1,612.80 um
               scan_in[10:0], scan_out[10:0]
south   1      clk                                   Metal2             x = 18.72 um (south-west corner)
======  =====  ====================================  =================  ==================================

The west and east pins lie at the mouths of the channels between the
partitions, which is the only place where the block's logic reaches those
edges. Bring the receive, output and transmit buses to those 29 um windows.

Supply
------

The block has one supply, VDD at 1.2 V, and its ground VSS. Each is brought
in at five taps on TopMetal2 along the north edge. Every tap is 20 um wide
and runs from the edge down into the block's TopMetal2 bus.

=====  ===================================================  ==============
Net    Tap centres, x in um                                 Tap depth
=====  ===================================================  ==============
VDD    120.455, 602.28, 1,084.105, 1,565.93, 2,047.75        56.96 um
VSS    361.37, 843.19, 1,325.015, 1,806.84, 2,288.665        76.96 um
=====  ===================================================  ==============

The block's static drop was computed with a source at the end of each tap,
so your grid must feed all ten taps. It was 0.76% at the top and 0.14%
inside a partition, against a share of 1.2% and 0.4% (Power and
electromigration, section Static drop). Your own drop up to
the taps comes on top.

Routing layers
--------------

The block routes its signals on Metal2 to TopMetal1, and its partitions on
Metal2 to Metal5. Metal1 carries the cell rails, TopMetal1 the straps down
the middle column and the margins, and TopMetal2 the north bus and straps
that cross the whole die. TopMetal2 is the kit's top metal, so nothing is
left free above the block. The LEF obstructs every layer from Metal1 to
TopMetal2 over the whole outline, and your wires must go around it.

Clock
-----

clk runs at 138.24 MHz (7.233 ns) and pclk, the APB clock, at 50 MHz (20 ns),
asynchronous to clk. The block builds its own clock trees. The figures below
are from the release build of commit ``9f37f7b`` (Whole sign-off of the final
commit from a clean clone) at the slow corner.

=========================================  ==================  ==========
Figure                                     Result              Limit
=========================================  ==================  ==========
clk insertion, clk pin to latest sink      2.402 ns            4.6 ns
clk skew over both levels                  0.609 ns            0.7 ns
earliest sink (a partition SRAM)           1.622 ns
arrival at the top's own registers         1.735 to 2.402 ns
mean clk arrival at the top's registers    2.18 ns
=========================================  ==================  ==========

The mean clk arrival that sign-off counted the budgets from was 1.42 ns at
the typical corner and 0.99 ns at the fast one.

The Liberty views carry the insertion delay in their arcs, so a chip-level
timer sees it without a latency of its own.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clk or
pclk arrival at the block's registers, not from the edge at the clock pin.
A register of yours that talks to these ports must therefore be clocked at
about the block's mean arrival, and the difference counts against the
budget. The SDC files do this by sourcing the sign-off helper
(``/opt/signoff/sdc.tcl``), which puts a reference pin on every input and
output delay. You need the helper, or an equivalent reference pin, to read
them as they stand.

======================================  ======  =====  ==========
Ports                                   Dir     Clock  Max delay
======================================  ======  =====  ==========
rx0_*, rx1_*, rx_strobe                 in      clk    3.3 ns
tx0_*, tx1_*, tx_strobe                 in      clk    2.9 ns
out0_*, out1_*, out_strobe              out     clk    3.6 ns
apb_* inputs                            in      pclk   10 ns
apb_prdata, apb_pready, apb_pslverr     out     pclk   10 ns
scan_in, scan_out (shift mode)          in/out  both   10 ns
======================================  ======  =====  ==========

Every minimum delay is 0. The block was closed with 10 fF on each output and
an sg13g2_buf_4 driving each input. The derivation and the exceptions on
rst_n, presetn and the crossings between clk and pclk are in Timing
constraints, sections Top ports and Exceptions.

Reset and power-up
------------------

rst_n is the main reset and presetn resets only the APB slave. Both assert
asynchronously and are released through two-flop synchronizers, so keep
both low until the supply is up and clk and pclk run. After rst_n rises, an
initialization sweep clears the SRAMs in at most 270 clk cycles. During the
sweep out* stay at zero, both input strobes are ignored and every APB access
ends with PSLVERR. The first strobes after the sweep start block 0. What
each reset does on its own is given in Fairhope-ICS interface, section
Resets.

Test
----

Eleven full-scan chains run from scan_in[n] to scan_out[n]. Hold scan_en
and test_mode at 0 in function. For shift, drive both to 1 and run the
tester clock at 25 MHz on clk and pclk alike. In test_mode the internal
resets come straight from the pins and the SRAMs' enables are held low.

======  =====  ==========  ================
Chains  Clock  Owner       Flip-flops
======  =====  ==========  ================
1:0     clk    u_path_00   1,188 and 1,189
3:2     clk    u_path_10   1,188 and 1,189
5:4     clk    u_path_01   1,188 and 1,189
7:6     clk    u_path_11   1,188 and 1,189
9:8     clk    top         1,567 and 1,568
10      pclk   top         225
======  =====  ==========  ================

The nine SRAMs are tested by a March C- run at speed over APB. Write
BIST.START with the canceller disabled, wait for DONE (about 2,600 clk
cycles), and read FAIL and the failing-macro bits. The register and its bits
are in Fairhope-ICS interface, sections Register map and Memory BIST.

Views
-----

``make handoff`` rebuilds the views from the routed databases and collects
them in ``build/handoff/``. The Liberty views are written from
``ics_top.views.sdc``, which has no input drivers, one corner a session.

===========================  ====================================================  ============================
File                         Contents                                              Corner
===========================  ====================================================  ============================
``ics_top.gds``              layout, the four partitions merged in                 n/a
``ics_top.lef``              abstract                                              n/a
``ics_top_slow.lib``         timing view                                           1.08 V, 125 C
``ics_top_typ.lib``          timing view                                           1.20 V, 25 C
``ics_top_fast.lib``         timing view                                           1.32 V, -40 C (SRAMs -55 C)
``ics_top.v``                routed netlist, with ics_path as an instance          n/a
``ics_top_slow.spef``        extracted parasitics, capacitance +12%                slow
``ics_top_fast.spef``        extracted parasitics, capacitance -12%                fast
``ics_top.func.sdc``         functional mode, reads ``ics_top.views.sdc``          all
``ics_top.shift.sdc``        scan shift mode                                       all
``ics_path.*``               the partition's LEF, Liberty at the three corners,    as above, SPEF slow
                             netlist, SPEF and SDC files
===========================  ====================================================  ============================

For flat timing, read ``ics_top.v`` and ``ics_path.v``, link ics_top, and
read the top's SPEF and then the partition's once for each copy
(``read_spef -path u_path_00`` and so on).

Note that the timing model drops exceptions written with ``-to`` or
``-through``, namely the false path to scan_out and the bounds between clk
and pclk, so the Liberty views can be tighter than the SDC on those paths.

What is not signed off
----------------------

The block is not signed off. Every timing, layout and deck check passes at
both levels, and the verdict is SIGNOFF OPEN at both.

- The bench catches 24 of 30 drawn mutants in the partition, against a bar
  of 26 (26 of 30 at the top, ``runs/mutants-1.rst``). The top's level check
  stays open with it.
- The electromigration check fails at both levels, at worst 144.5% of the
  allowed density on a Metal1 link inside a cell pin, with a derating whose
  constants are assumed (Power and electromigration, section Open items).
- Metal density and the kit's stricter antenna deck were not run on the
  merged GDS, and a partition's drop was not computed as each of its four
  copies is fed.
